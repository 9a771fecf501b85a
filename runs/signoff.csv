name,figure,value
helike_sc,bench_cycles,3921
helike_sc,bench_steady_from_ns,719.1
helike_sc,bench_steady_to_ns,3180.2
helike_sc,bench_sustained_rate_pct,99.6
helike_sc,cell_area_um2,13899.6
helike_sc,core_area_um2,44191.5
helike_sc,die_area_um2,44659.4
helike_sc,excepted_endpoints,0
helike_sc,exceptions,2
helike_sc,hold_slack_ns,0.008065
helike_sc,period_ns,0.851
helike_sc,power_mw,112.393
helike_sc,setup_slack_ns,0.061862
helike_sc,synth_cells,79212
helike_sc,timed_endpoints,71818
helike_sc,wire_length_um,687366
helike_sc_1250,bench_cycles,3921
helike_sc_1250,bench_steady_from_ns,676
helike_sc_1250,bench_steady_to_ns,2989.6
helike_sc_1250,bench_sustained_rate_pct,99.6
helike_sc_1250,cell_area_um2,13899.6
helike_sc_1250,core_area_um2,44191.5
helike_sc_1250,die_area_um2,44659.4
helike_sc_1250,excepted_endpoints,0
helike_sc_1250,exceptions,2
helike_sc_1250,hold_slack_ns,0.008065
helike_sc_1250,period_ns,0.8
helike_sc_1250,power_mw,119.645
helike_sc_1250,setup_slack_ns,0.010862
helike_sc_1250,synth_cells,79212
helike_sc_1250,timed_endpoints,71818
helike_sc_1250,wire_length_um,687366
