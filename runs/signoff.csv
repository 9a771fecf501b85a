name,figure,value
helike_sc,bench_cycles,3921
helike_sc,bench_steady_from_ns,719.1
helike_sc,bench_steady_to_ns,3180.2
helike_sc,bench_sustained_rate_pct,99.6
helike_sc,cell_area_um2,13846.6
helike_sc,core_area_um2,44191.5
helike_sc,die_area_um2,44659.4
helike_sc,excepted_endpoints,0
helike_sc,exceptions,2
helike_sc,hold_slack_ns,0.011028
helike_sc,period_ns,0.851
helike_sc,power_mw,112.197
helike_sc,setup_slack_ns,0.027361
helike_sc,synth_cells,78303
helike_sc,timed_endpoints,71818
helike_sc,wire_length_um,659780
