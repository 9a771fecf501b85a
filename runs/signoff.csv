name,figure,value
helike_sc,bench_cycles,3921
helike_sc,bench_steady_from_ns,719.1
helike_sc,bench_steady_to_ns,3180.2
helike_sc,bench_sustained_rate_pct,99.6
helike_sc,cell_area_um2,14036.1
helike_sc,core_area_um2,44191.5
helike_sc,die_area_um2,44659.4
helike_sc,excepted_endpoints,0
helike_sc,exceptions,2
helike_sc,hold_slack_ns,0.011689
helike_sc,period_ns,0.851
helike_sc,power_mw,113.949
helike_sc,setup_slack_ns,0.027333
helike_sc,synth_cells,81817
helike_sc,timed_endpoints,70778
helike_sc,wire_length_um,668800
