name,figure,value
helike_sc,bench_cycles,4041
helike_sc,bench_steady_from_ns,831.4
helike_sc,bench_steady_to_ns,3282.3
helike_sc,bench_sustained_rate_pct,100
helike_sc,cell_area_um2,13645.2
helike_sc,core_area_um2,44191.5
helike_sc,die_area_um2,44659.4
helike_sc,excepted_endpoints,0
helike_sc,exceptions,2
helike_sc,hold_slack_ns,0.011942
helike_sc,period_ns,0.851
helike_sc,power_mw,111.946
helike_sc,setup_slack_ns,0.025877
helike_sc,synth_cells,80032
helike_sc,timed_endpoints,70228
helike_sc,wire_length_um,661653
helike_sc_eco1,bench_cycles,4041
helike_sc_eco1,bench_steady_from_ns,831.4
helike_sc_eco1,bench_steady_to_ns,3282.3
helike_sc_eco1,bench_sustained_rate_pct,100
helike_sc_eco1,cell_area_um2,13645.5
helike_sc_eco1,core_area_um2,44191.5
helike_sc_eco1,die_area_um2,44659.4
helike_sc_eco1,excepted_endpoints,0
helike_sc_eco1,exceptions,2
helike_sc_eco1,hold_slack_ns,0.011942
helike_sc_eco1,period_ns,0.851
helike_sc_eco1,power_mw,111.946
helike_sc_eco1,setup_slack_ns,0.025877
helike_sc_eco1,synth_cells,81607
helike_sc_eco1,timed_endpoints,70446
helike_sc_eco1,wire_length_um,661666
