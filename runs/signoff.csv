name,figure,value
roseburg_swc,bench_alternating_bank_ops_per_cycle,2
roseburg_swc,bench_cycles,5322
roseburg_swc,bench_dual_issue_ops_per_cycle,2
roseburg_swc,bench_lookup_cycles,5
roseburg_swc,bench_queue_bound_ops_per_cycle,1.03
roseburg_swc,bench_same_set_ops_per_cycle,1
roseburg_swc,cell_area_um2,14948.1
roseburg_swc,core_area_um2,83666
roseburg_swc,die_area_um2,84960
roseburg_swc,excepted_endpoints,6588
roseburg_swc,exceptions,19
roseburg_swc,hold_slack_ns,0.001785
roseburg_swc,max_delays_ns,17.73
roseburg_swc,period_ns,0.9
roseburg_swc,power_mw,163.436
roseburg_swc,setup_slack_ns,0.026875
roseburg_swc,synth_cells,77725
roseburg_swc,timed_endpoints,89897
roseburg_swc,wire_length_um,1.13253e+06
roseburg_swc_eco,bench_alternating_bank_ops_per_cycle,2
roseburg_swc_eco,bench_cycles,5324
roseburg_swc_eco,bench_dual_issue_ops_per_cycle,2
roseburg_swc_eco,bench_lookup_cycles,5
roseburg_swc_eco,bench_queue_bound_ops_per_cycle,1.03
roseburg_swc_eco,bench_same_set_ops_per_cycle,1
roseburg_swc_eco,cell_area_um2,14942.1
roseburg_swc_eco,core_area_um2,83666
roseburg_swc_eco,die_area_um2,84960
roseburg_swc_eco,excepted_endpoints,6578
roseburg_swc_eco,exceptions,19
roseburg_swc_eco,hold_slack_ns,0.003715
roseburg_swc_eco,max_delays_ns,17.73
roseburg_swc_eco,period_ns,0.9
roseburg_swc_eco,power_mw,163.17
roseburg_swc_eco,setup_slack_ns,0.032027
roseburg_swc_eco,synth_cells,78619
roseburg_swc_eco,timed_endpoints,89863
roseburg_swc_eco,wire_length_um,1.1338e+06
