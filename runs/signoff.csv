name,figure,value
sddmm_engine,bench_cycles,22677
sddmm_engine,bench_cycles_per_edge,8
sddmm_engine,bench_full_end_ns,20496.6
sddmm_engine,bench_full_start_ns,3356.61
sddmm_engine,bench_idle_end_ns,3929.95
sddmm_engine,bench_idle_start_ns,2043.95
sddmm_engine,bench_partial_cycles_per_edge,32
sddmm_engine,bench_partial_end_ns,10155.6
sddmm_engine,bench_partial_start_ns,2430.58
sddmm_engine,cell_area_um2,5392.68
sddmm_engine,core_area_um2,19868
sddmm_engine,die_area_um2,20490.3
sddmm_engine,excepted_endpoints,23258
sddmm_engine,exceptions,15
sddmm_engine,hold_slack_ns,0.007999
sddmm_engine,max_delays_ns,0.943
sddmm_engine,period_ns,0.943
sddmm_engine,power_mw,33.4467
sddmm_engine,setup_slack_ns,0.064814
sddmm_engine,synth_cells,27096
sddmm_engine,timed_endpoints,37996
sddmm_engine,wire_length_um,199811
sddmm_engine-eco,bench_cycles,22762
sddmm_engine-eco,bench_cycles_per_edge,8
sddmm_engine-eco,bench_full_end_ns,20496.6
sddmm_engine-eco,bench_full_start_ns,3356.61
sddmm_engine-eco,bench_idle_end_ns,3929.95
sddmm_engine-eco,bench_idle_start_ns,2043.95
sddmm_engine-eco,bench_partial_cycles_per_edge,32
sddmm_engine-eco,bench_partial_end_ns,10155.6
sddmm_engine-eco,bench_partial_start_ns,2430.58
sddmm_engine-eco,cell_area_um2,5364.96
sddmm_engine-eco,core_area_um2,19868
sddmm_engine-eco,die_area_um2,20490.3
sddmm_engine-eco,excepted_endpoints,23489
sddmm_engine-eco,exceptions,15
sddmm_engine-eco,hold_slack_ns,0.007654
sddmm_engine-eco,max_delays_ns,0.943
sddmm_engine-eco,period_ns,0.943
sddmm_engine-eco,power_mw,33.2224
sddmm_engine-eco,setup_slack_ns,0.044855
sddmm_engine-eco,synth_cells,27233
sddmm_engine-eco,timed_endpoints,38159
sddmm_engine-eco,wire_length_um,199391
sddmm_engine_1200,bench_cycles,22911
sddmm_engine_1200,bench_cycles_per_edge,8
sddmm_engine_1200,bench_full_end_ns,18139.8
sddmm_engine_1200,bench_full_start_ns,2999.22
sddmm_engine_1200,bench_idle_end_ns,3510.68
sddmm_engine_1200,bench_idle_start_ns,1844.68
sddmm_engine_1200,bench_partial_cycles_per_edge,32
sddmm_engine_1200,bench_partial_end_ns,9012.64
sddmm_engine_1200,bench_partial_start_ns,2188.71
sddmm_engine_1200,cell_area_um2,5407.42
sddmm_engine_1200,core_area_um2,19868
sddmm_engine_1200,die_area_um2,20490.3
sddmm_engine_1200,excepted_endpoints,23501
sddmm_engine_1200,exceptions,15
sddmm_engine_1200,hold_slack_ns,0.007612
sddmm_engine_1200,max_delays_ns,0.833
sddmm_engine_1200,period_ns,0.833
sddmm_engine_1200,power_mw,37.7441
sddmm_engine_1200,setup_slack_ns,0.05425
sddmm_engine_1200,synth_cells,27713
sddmm_engine_1200,timed_endpoints,38179
sddmm_engine_1200,wire_length_um,199277
sddmm_engine_1200-metal,bench_cycles,23103
sddmm_engine_1200-metal,bench_cycles_per_edge,8
sddmm_engine_1200-metal,bench_full_end_ns,18139.8
sddmm_engine_1200-metal,bench_full_start_ns,2999.22
sddmm_engine_1200-metal,bench_idle_end_ns,3510.68
sddmm_engine_1200-metal,bench_idle_start_ns,1844.68
sddmm_engine_1200-metal,bench_partial_cycles_per_edge,32
sddmm_engine_1200-metal,bench_partial_end_ns,9012.64
sddmm_engine_1200-metal,bench_partial_start_ns,2188.71
sddmm_engine_1200-metal,cell_area_um2,5874.4
sddmm_engine_1200-metal,core_area_um2,19868
sddmm_engine_1200-metal,die_area_um2,20490.3
sddmm_engine_1200-metal,excepted_endpoints,24435
sddmm_engine_1200-metal,exceptions,15
sddmm_engine_1200-metal,hold_slack_ns,0.007756
sddmm_engine_1200-metal,max_delays_ns,0.833
sddmm_engine_1200-metal,period_ns,0.833
sddmm_engine_1200-metal,power_mw,39.3794
sddmm_engine_1200-metal,setup_slack_ns,0.018523
sddmm_engine_1200-metal,synth_cells,29223
sddmm_engine_1200-metal,timed_endpoints,38841
sddmm_engine_1200-metal,wire_length_um,208025
sddmm_engine_1200-spare,bench_cycles,22911
sddmm_engine_1200-spare,bench_cycles_per_edge,8
sddmm_engine_1200-spare,bench_full_end_ns,18139.8
sddmm_engine_1200-spare,bench_full_start_ns,2999.22
sddmm_engine_1200-spare,bench_idle_end_ns,3510.68
sddmm_engine_1200-spare,bench_idle_start_ns,1844.68
sddmm_engine_1200-spare,bench_partial_cycles_per_edge,32
sddmm_engine_1200-spare,bench_partial_end_ns,9012.64
sddmm_engine_1200-spare,bench_partial_start_ns,2188.71
sddmm_engine_1200-spare,cell_area_um2,5643.7
sddmm_engine_1200-spare,core_area_um2,19868
sddmm_engine_1200-spare,die_area_um2,20490.3
sddmm_engine_1200-spare,excepted_endpoints,23906
sddmm_engine_1200-spare,exceptions,15
sddmm_engine_1200-spare,hold_slack_ns,0.006709
sddmm_engine_1200-spare,max_delays_ns,0.833
sddmm_engine_1200-spare,period_ns,0.833
sddmm_engine_1200-spare,power_mw,37.9707
sddmm_engine_1200-spare,setup_slack_ns,0.017943
sddmm_engine_1200-spare,synth_cells,28940
sddmm_engine_1200-spare,timed_endpoints,38166
sddmm_engine_1200-spare,wire_length_um,206026
sddmm_engine_256_compact,bench_cycles,22878
sddmm_engine_256_compact,bench_cycles_per_edge,8
sddmm_engine_256_compact,bench_entry_release_rounds,6
sddmm_engine_256_compact,bench_fill_collision_cycles_covered,8
sddmm_engine_256_compact,bench_fill_collision_cycles_delayed,4
sddmm_engine_256_compact,bench_flush_misses,256
sddmm_engine_256_compact,bench_full_end_ns,20445.7
sddmm_engine_256_compact,bench_full_start_ns,3305.69
sddmm_engine_256_compact,bench_idle_end_ns,3853.57
sddmm_engine_256_compact,bench_idle_start_ns,1967.57
sddmm_engine_256_compact,bench_line_reset_compute_cycles,8
sddmm_engine_256_compact,bench_line_reset_register_cycles,8
sddmm_engine_256_compact,bench_merge_after_allocate_back_to_back,16
sddmm_engine_256_compact,bench_merge_after_allocate_sets,16
sddmm_engine_256_compact,bench_partial_cycles_per_edge,32
sddmm_engine_256_compact,bench_partial_end_ns,10082.1
sddmm_engine_256_compact,bench_partial_start_ns,2357.03
sddmm_engine_256_compact,bench_second_pass_cycles_per_edge,8.064
sddmm_engine_256_compact,bench_second_pass_hits,481
sddmm_engine_256_compact,bench_set_conflict_back_to_back_bursts,18
sddmm_engine_256_compact,bench_set_conflict_back_to_back_runs,6
sddmm_engine_256_compact,bench_set_conflict_bursts,59
sddmm_engine_256_compact,bench_set_halves_groups,8
sddmm_engine_256_compact,bench_set_halves_groups_back_to_back,8
sddmm_engine_256_compact,bench_ways_busy_waits,3
sddmm_engine_256_compact,cell_area_um2,5971.47
sddmm_engine_256_compact,core_area_um2,25311.3
sddmm_engine_256_compact,die_area_um2,26013
sddmm_engine_256_compact,excepted_endpoints,25005
sddmm_engine_256_compact,exceptions,15
sddmm_engine_256_compact,hold_slack_ns,0.008431
sddmm_engine_256_compact,max_delays_ns,0.943
sddmm_engine_256_compact,period_ns,0.943
sddmm_engine_256_compact,power_mw,50.9661
sddmm_engine_256_compact,setup_slack_ns,0.056185
sddmm_engine_256_compact,synth_cells,29526
sddmm_engine_256_compact,timed_endpoints,41265
sddmm_engine_256_compact,wire_length_um,325223
sddmm_engine_256_compact-power,bench_cycles,22878
sddmm_engine_256_compact-power,bench_cycles_per_edge,8
sddmm_engine_256_compact-power,bench_entry_release_rounds,6
sddmm_engine_256_compact-power,bench_fill_collision_cycles_covered,8
sddmm_engine_256_compact-power,bench_fill_collision_cycles_delayed,4
sddmm_engine_256_compact-power,bench_flush_misses,256
sddmm_engine_256_compact-power,bench_full_end_ns,20445.7
sddmm_engine_256_compact-power,bench_full_start_ns,3305.69
sddmm_engine_256_compact-power,bench_idle_end_ns,3853.57
sddmm_engine_256_compact-power,bench_idle_start_ns,1967.57
sddmm_engine_256_compact-power,bench_line_reset_compute_cycles,8
sddmm_engine_256_compact-power,bench_line_reset_register_cycles,8
sddmm_engine_256_compact-power,bench_merge_after_allocate_back_to_back,16
sddmm_engine_256_compact-power,bench_merge_after_allocate_sets,16
sddmm_engine_256_compact-power,bench_partial_cycles_per_edge,32
sddmm_engine_256_compact-power,bench_partial_end_ns,10082.1
sddmm_engine_256_compact-power,bench_partial_start_ns,2357.03
sddmm_engine_256_compact-power,bench_second_pass_cycles_per_edge,8.064
sddmm_engine_256_compact-power,bench_second_pass_hits,481
sddmm_engine_256_compact-power,bench_set_conflict_back_to_back_bursts,18
sddmm_engine_256_compact-power,bench_set_conflict_back_to_back_runs,6
sddmm_engine_256_compact-power,bench_set_conflict_bursts,59
sddmm_engine_256_compact-power,bench_set_halves_groups,8
sddmm_engine_256_compact-power,bench_set_halves_groups_back_to_back,8
sddmm_engine_256_compact-power,bench_ways_busy_waits,3
sddmm_engine_256_compact-power,cell_area_um2,5887.59
sddmm_engine_256_compact-power,cell_power_mw,13.1405
sddmm_engine_256_compact-power,core_area_um2,25311.3
sddmm_engine_256_compact-power,die_area_um2,26013
sddmm_engine_256_compact-power,excepted_endpoints,25005
sddmm_engine_256_compact-power,exceptions,15
sddmm_engine_256_compact-power,hold_slack_ns,0.007182
sddmm_engine_256_compact-power,max_delays_ns,0.943
sddmm_engine_256_compact-power,period_ns,0.943
sddmm_engine_256_compact-power,power_mw,50.7313
sddmm_engine_256_compact-power,setup_slack_ns,0.018521
sddmm_engine_256_compact-power,synth_cells,29526
sddmm_engine_256_compact-power,timed_endpoints,41265
sddmm_engine_256_compact-power,wire_length_um,327381
sddmm_engine_256_lines,bench_cycles,22878
sddmm_engine_256_lines,bench_cycles_per_edge,8
sddmm_engine_256_lines,bench_entry_release_rounds,6
sddmm_engine_256_lines,bench_fill_collision_cycles_covered,8
sddmm_engine_256_lines,bench_fill_collision_cycles_delayed,4
sddmm_engine_256_lines,bench_flush_misses,256
sddmm_engine_256_lines,bench_full_end_ns,20445.7
sddmm_engine_256_lines,bench_full_start_ns,3305.69
sddmm_engine_256_lines,bench_idle_end_ns,3853.57
sddmm_engine_256_lines,bench_idle_start_ns,1967.57
sddmm_engine_256_lines,bench_line_reset_compute_cycles,8
sddmm_engine_256_lines,bench_line_reset_register_cycles,8
sddmm_engine_256_lines,bench_merge_after_allocate_back_to_back,16
sddmm_engine_256_lines,bench_merge_after_allocate_sets,16
sddmm_engine_256_lines,bench_partial_cycles_per_edge,32
sddmm_engine_256_lines,bench_partial_end_ns,10082.1
sddmm_engine_256_lines,bench_partial_start_ns,2357.03
sddmm_engine_256_lines,bench_second_pass_cycles_per_edge,8.064
sddmm_engine_256_lines,bench_second_pass_hits,481
sddmm_engine_256_lines,bench_set_conflict_back_to_back_bursts,18
sddmm_engine_256_lines,bench_set_conflict_back_to_back_runs,6
sddmm_engine_256_lines,bench_set_conflict_bursts,59
sddmm_engine_256_lines,bench_set_halves_groups,8
sddmm_engine_256_lines,bench_set_halves_groups_back_to_back,8
sddmm_engine_256_lines,bench_ways_busy_waits,3
sddmm_engine_256_lines,cell_area_um2,6041.92
sddmm_engine_256_lines,core_area_um2,30857.1
sddmm_engine_256_lines,die_area_um2,31631.4
sddmm_engine_256_lines,excepted_endpoints,25248
sddmm_engine_256_lines,exceptions,15
sddmm_engine_256_lines,hold_slack_ns,0.006996
sddmm_engine_256_lines,max_delays_ns,0.943
sddmm_engine_256_lines,period_ns,0.943
sddmm_engine_256_lines,power_mw,51.0715
sddmm_engine_256_lines,setup_slack_ns,0.067449
sddmm_engine_256_lines,synth_cells,29856
sddmm_engine_256_lines,timed_endpoints,41442
sddmm_engine_256_lines,wire_length_um,330917
