name,figure,value
tcc_slice,bench_hit_latency_cycles,9
tcc_slice,bench_ops_per_kcycle,2000
tcc_slice,bench_random_ops_per_kcycle,1651.8
tcc_slice,bench_response_latency_cycles,8
tcc_slice,cell_area_um2,4493.13
tcc_slice,core_area_um2,14276.7
tcc_slice,die_area_um2,14808.6
tcc_slice,excepted_endpoints,0
tcc_slice,exceptions,2
tcc_slice,hold_slack_ns,0.014812
tcc_slice,period_ns,1.25
tcc_slice,power_mw,35.7577
tcc_slice,setup_slack_ns,0.147285
tcc_slice,synth_cells,28898
tcc_slice,timed_endpoints,19842
tcc_slice,wire_length_um,245683
tcc_top,bench_hit_latency_cycles,9
tcc_top,bench_ops_per_kcycle,2000
tcc_top,bench_random_ops_per_kcycle,1651.8
tcc_top,bench_response_latency_cycles,8
tcc_top,cell_area_um2,9977.37
tcc_top,core_area_um2,97171
tcc_top,die_area_um2,98669.9
tcc_top,excepted_endpoints,102
tcc_top,exceptions,9
tcc_top,hold_slack_ns,0.011093
tcc_top,max_delays_ns,1.25
tcc_top,multicycles,3
tcc_top,period_ns,1.25
tcc_top,power_mw,162.492
tcc_top,setup_slack_ns,0.107931
tcc_top,synth_cells,39933
tcc_top,timed_endpoints,66245
tcc_top,wire_length_um,778908
