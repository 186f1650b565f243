name,figure,value
rmu_rail,bench_cycles,52292
rmu_rail,bench_first_pass_cycles,38
rmu_rail,bench_idle_end_ns,3501
rmu_rail,bench_idle_start_ns,501
rmu_rail,bench_last_fragment_cycles,18
rmu_rail,bench_messages_per_kcycle,457
rmu_rail,bench_messages_per_kcycle_posted_ahead,687
rmu_rail,bench_placements_per_kcycle,2992
rmu_rail,bench_placements_per_kcycle_index_order,3077
rmu_rail,bench_placements_per_kcycle_random_order,2992
rmu_rail,bench_seven_fragment_placements_per_kcycle,2607
rmu_rail,bench_seven_fragment_placements_per_kcycle_index_order,2607
rmu_rail,bench_seven_fragment_placements_per_kcycle_random_order,2613
rmu_rail,bench_window_end_ns,24183
rmu_rail,bench_window_start_ns,4183
rmu_rail,cell_area_um2,2565.07
rmu_rail,core_area_um2,4374.2
rmu_rail,die_area_um2,4668.02
rmu_rail,excepted_endpoints,746
rmu_rail,exceptions,14
rmu_rail,hold_slack_ns,0.000283
rmu_rail,max_delays_ns,13.5597
rmu_rail,period_ns,1
rmu_rail,power_mw,3.64061
rmu_rail,setup_slack_ns,0.005298
rmu_rail,synth_cells,11301
rmu_rail,timed_endpoints,18240
rmu_rail,wire_length_um,93584.3
rmu_top,bench_cycles,52292
rmu_top,bench_first_pass_cycles,38
rmu_top,bench_idle_end_ns,3501
rmu_top,bench_idle_start_ns,501
rmu_top,bench_last_fragment_cycles,18
rmu_top,bench_messages_per_kcycle,457
rmu_top,bench_messages_per_kcycle_posted_ahead,687
rmu_top,bench_placements_per_kcycle,2992
rmu_top,bench_placements_per_kcycle_index_order,3077
rmu_top,bench_placements_per_kcycle_random_order,2992
rmu_top,bench_seven_fragment_placements_per_kcycle,2607
rmu_top,bench_seven_fragment_placements_per_kcycle_index_order,2607
rmu_top,bench_seven_fragment_placements_per_kcycle_random_order,2613
rmu_top,bench_window_end_ns,24183
rmu_top,bench_window_start_ns,4183
rmu_top,cell_area_um2,11538.2
rmu_top,core_area_um2,109739
rmu_top,die_area_um2,111415
rmu_top,excepted_endpoints,9764
rmu_top,exceptions,12
rmu_top,hold_slack_ns,-0.039553
rmu_top,max_delays_ns,11
rmu_top,period_ns,1
rmu_top,power_mw,229.037
rmu_top,setup_slack_ns,-0.333584
rmu_top,synth_cells,58295
rmu_top,timed_endpoints,61528
rmu_top,wire_length_um,1.0145e+06
