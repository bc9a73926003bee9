name,figure,value
tcc_slice,bench_hit_latency_cycles,9
tcc_slice,bench_ops_per_kcycle,2000
tcc_slice,bench_random_ops_per_kcycle,1651.8
tcc_slice,bench_response_latency_cycles,8
tcc_slice,cell_area_um2,4079.88
tcc_slice,core_area_um2,14276.7
tcc_slice,die_area_um2,14808.6
tcc_slice,excepted_endpoints,0
tcc_slice,exceptions,2
tcc_slice,hold_slack_ns,0.015866
tcc_slice,period_ns,1.25
tcc_slice,power_mw,35.4028
tcc_slice,setup_slack_ns,0.134921
tcc_slice,synth_cells,26994
tcc_slice,timed_endpoints,20146
tcc_slice,wire_length_um,222738
tcc_top,bench_hit_latency_cycles,9
tcc_top,bench_ops_per_kcycle,2000
tcc_top,bench_random_ops_per_kcycle,1651.8
tcc_top,bench_response_latency_cycles,8
tcc_top,cell_area_um2,9175.78
tcc_top,core_area_um2,97171
tcc_top,die_area_um2,98669.9
tcc_top,excepted_endpoints,102
tcc_top,exceptions,9
tcc_top,hold_slack_ns,0.00974
tcc_top,max_delays_ns,1.25
tcc_top,multicycles,3
tcc_top,period_ns,1.25
tcc_top,power_mw,160.171
tcc_top,setup_slack_ns,0.174721
tcc_top,synth_cells,38203
tcc_top,timed_endpoints,66275
tcc_top,wire_length_um,786025
tcc_top-eco,bench_hit_latency_cycles,9
tcc_top-eco,bench_ops_per_kcycle,2000
tcc_top-eco,bench_random_ops_per_kcycle,1651.8
tcc_top-eco,bench_response_latency_cycles,8
tcc_top-eco,cell_area_um2,9185.5
tcc_top-eco,core_area_um2,97171
tcc_top-eco,die_area_um2,98669.9
tcc_top-eco,eco_changed_cells_pct,2.10221
tcc_top-eco,excepted_endpoints,102
tcc_top-eco,exceptions,9
tcc_top-eco,hold_slack_ns,0.009889
tcc_top-eco,max_delays_ns,1.25
tcc_top-eco,multicycles,3
tcc_top-eco,period_ns,1.25
tcc_top-eco,power_mw,160.18
tcc_top-eco,setup_slack_ns,0.155608
tcc_top-eco,synth_cells,38203
tcc_top-eco,timed_endpoints,66107
tcc_top-eco,wire_length_um,809884
tcc_top-metal,bench_hit_latency_cycles,9
tcc_top-metal,bench_ops_per_kcycle,2000
tcc_top-metal,bench_random_ops_per_kcycle,1651.8
tcc_top-metal,bench_response_latency_cycles,8
tcc_top-metal,cell_area_um2,9082.01
tcc_top-metal,core_area_um2,97171
tcc_top-metal,die_area_um2,98669.9
tcc_top-metal,excepted_endpoints,102
tcc_top-metal,exceptions,9
tcc_top-metal,hold_slack_ns,0.007475
tcc_top-metal,max_delays_ns,1.25
tcc_top-metal,multicycles,3
tcc_top-metal,period_ns,1.25
tcc_top-metal,power_mw,160.386
tcc_top-metal,setup_slack_ns,0.032373
tcc_top-metal,synth_cells,38134
tcc_top-metal,timed_endpoints,66073
tcc_top-metal,wire_length_um,809744
