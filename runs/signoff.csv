name,figure,value
qdec_tile,bench_bist_cycles,2652
qdec_tile,bench_bist_macros_swept,9
qdec_tile,bench_bist_ready_cycles,2634
qdec_tile,bench_cases,8
qdec_tile,bench_cut_writes_taken,4
qdec_tile,bench_cycles,10301
qdec_tile,bench_errors,0
qdec_tile,bench_first_windows,7
qdec_tile,bench_ingest_rows_per_kcycle,492.7
qdec_tile,bench_peak_end_ns,7253.2
qdec_tile,bench_peak_start_ns,773.2
qdec_tile,bench_repeat_transfers,2578
qdec_tile,bench_round_cycles_max,132
qdec_tile,bench_round_overhead_cycles,4
qdec_tile,bench_slots,64
qdec_tile,bench_sweep_errors,40
qdec_tile,bench_sweep_okay,148
qdec_tile,bench_sweep_points,188
qdec_tile,bench_window_dropped,65
qdec_tile,bench_window_rows,1393
qdec_tile,bench_window_windows,276
qdec_tile,bench_workload_cycles,8004
qdec_tile,bench_workload_pairs_per_kcycle,264.7
qdec_tile,bench_workload_rows_per_kcycle,55.9
qdec_tile,cell_area_um2,1961.65
qdec_tile,core_area_um2,3814.3
qdec_tile,die_area_um2,4057.61
qdec_tile,excepted_endpoints,0
qdec_tile,exceptions,3
qdec_tile,hold_slack_ns,0.008527
qdec_tile,period_ns,0.943
qdec_tile,power_mw,2.47535
qdec_tile,setup_slack_ns,0.139279
qdec_tile,synth_cells,10313
qdec_tile,timed_endpoints,13953
qdec_tile,wire_length_um,61696.4
qdec_tile_fast,bench_bist_cycles,2676
qdec_tile_fast,bench_bist_macros_swept,9
qdec_tile_fast,bench_bist_ready_cycles,2634
qdec_tile_fast,bench_cases,8
qdec_tile_fast,bench_cut_writes_taken,4
qdec_tile_fast,bench_cycles,10755
qdec_tile_fast,bench_errors,0
qdec_tile_fast,bench_first_windows,7
qdec_tile_fast,bench_ingest_rows_per_kcycle,492.7
qdec_tile_fast,bench_peak_end_ns,6163.2
qdec_tile_fast,bench_peak_start_ns,703.2
qdec_tile_fast,bench_repeat_transfers,2578
qdec_tile_fast,bench_round_cycles_max,132
qdec_tile_fast,bench_round_overhead_cycles,4
qdec_tile_fast,bench_slots,64
qdec_tile_fast,bench_split_sweep_cleared,9
qdec_tile_fast,bench_split_sweep_counted,5
qdec_tile_fast,bench_sweep_errors,40
qdec_tile_fast,bench_sweep_okay,168
qdec_tile_fast,bench_sweep_points,208
qdec_tile_fast,bench_window_dropped,39
qdec_tile_fast,bench_window_rows,1392
qdec_tile_fast,bench_window_splits,25
qdec_tile_fast,bench_window_windows,281
qdec_tile_fast,bench_workload_cycles,7973
qdec_tile_fast,bench_workload_pairs_per_kcycle,265.7
qdec_tile_fast,bench_workload_rows_per_kcycle,55.9
qdec_tile_fast,bench_workload_splits,40
qdec_tile_fast,cell_area_um2,1955.94
qdec_tile_fast,core_area_um2,3814.3
qdec_tile_fast,die_area_um2,4057.61
qdec_tile_fast,excepted_endpoints,0
qdec_tile_fast,exceptions,3
qdec_tile_fast,hold_slack_ns,0.010372
qdec_tile_fast,period_ns,0.8
qdec_tile_fast,power_mw,2.9349
qdec_tile_fast,setup_slack_ns,0.066134
qdec_tile_fast,synth_cells,10137
qdec_tile_fast,timed_endpoints,13953
qdec_tile_fast,wire_length_um,66098.6
qdec_top,bench_bist_cycles,2652
qdec_top,bench_bist_macros_swept,9
qdec_top,bench_bist_ready_cycles,2634
qdec_top,bench_cases,8
qdec_top,bench_cut_writes_taken,4
qdec_top,bench_cycles,10301
qdec_top,bench_errors,0
qdec_top,bench_first_windows,7
qdec_top,bench_ingest_rows_per_kcycle,492.7
qdec_top,bench_peak_end_ns,7253.2
qdec_top,bench_peak_start_ns,773.2
qdec_top,bench_repeat_transfers,2578
qdec_top,bench_round_cycles_max,132
qdec_top,bench_round_overhead_cycles,4
qdec_top,bench_slots,64
qdec_top,bench_sweep_errors,40
qdec_top,bench_sweep_okay,148
qdec_top,bench_sweep_points,188
qdec_top,bench_window_dropped,65
qdec_top,bench_window_rows,1393
qdec_top,bench_window_windows,276
qdec_top,bench_workload_cycles,8004
qdec_top,bench_workload_pairs_per_kcycle,264.7
qdec_top,bench_workload_rows_per_kcycle,55.9
qdec_top,cell_area_um2,3218.17
qdec_top,core_area_um2,60602.7
qdec_top,die_area_um2,61564.9
qdec_top,excepted_endpoints,180
qdec_top,exceptions,14
qdec_top,hold_slack_ns,0.010121
qdec_top,max_delays_ns,0.943
qdec_top,period_ns,0.943
qdec_top,power_mw,54.9185
qdec_top,setup_slack_ns,0.069196
qdec_top,synth_cells,14607
qdec_top,timed_endpoints,21320
qdec_top,wire_length_um,263705
qdec_top-spine,bench_bist_cycles,2652
qdec_top-spine,bench_bist_macros_swept,9
qdec_top-spine,bench_bist_ready_cycles,2634
qdec_top-spine,bench_cases,8
qdec_top-spine,bench_cut_writes_taken,4
qdec_top-spine,bench_cycles,10365
qdec_top-spine,bench_errors,0
qdec_top-spine,bench_first_windows,7
qdec_top-spine,bench_ingest_rows_per_kcycle,492.7
qdec_top-spine,bench_peak_end_ns,7253.2
qdec_top-spine,bench_peak_start_ns,773.2
qdec_top-spine,bench_repeat_transfers,2578
qdec_top-spine,bench_round_cycles_max,132
qdec_top-spine,bench_round_overhead_cycles,4
qdec_top-spine,bench_slots,64
qdec_top-spine,bench_split_sweep_cleared,10
qdec_top-spine,bench_split_sweep_counted,5
qdec_top-spine,bench_sweep_errors,40
qdec_top-spine,bench_sweep_okay,148
qdec_top-spine,bench_sweep_points,188
qdec_top-spine,bench_window_dropped,65
qdec_top-spine,bench_window_rows,1393
qdec_top-spine,bench_window_splits,27
qdec_top-spine,bench_window_windows,276
qdec_top-spine,bench_workload_cycles,8004
qdec_top-spine,bench_workload_pairs_per_kcycle,264.7
qdec_top-spine,bench_workload_rows_per_kcycle,55.9
qdec_top-spine,bench_workload_splits,40
qdec_top-spine,cell_area_um2,3262
qdec_top-spine,core_area_um2,60602.7
qdec_top-spine,die_area_um2,61564.9
qdec_top-spine,excepted_endpoints,180
qdec_top-spine,exceptions,14
qdec_top-spine,hold_slack_ns,0.01007
qdec_top-spine,max_delays_ns,0.943
qdec_top-spine,period_ns,0.943
qdec_top-spine,power_mw,54.9884
qdec_top-spine,setup_slack_ns,0.066239
qdec_top-spine,synth_cells,14708
qdec_top-spine,timed_endpoints,21485
qdec_top-spine,wire_length_um,277716
qdec_top-splits,bench_bist_cycles,2652
qdec_top-splits,bench_bist_macros_swept,9
qdec_top-splits,bench_bist_ready_cycles,2634
qdec_top-splits,bench_cases,8
qdec_top-splits,bench_cut_writes_taken,4
qdec_top-splits,bench_cycles,10365
qdec_top-splits,bench_errors,0
qdec_top-splits,bench_first_windows,7
qdec_top-splits,bench_ingest_rows_per_kcycle,492.7
qdec_top-splits,bench_peak_end_ns,7253.2
qdec_top-splits,bench_peak_start_ns,773.2
qdec_top-splits,bench_repeat_transfers,2578
qdec_top-splits,bench_round_cycles_max,132
qdec_top-splits,bench_round_overhead_cycles,4
qdec_top-splits,bench_slots,64
qdec_top-splits,bench_split_sweep_cleared,10
qdec_top-splits,bench_split_sweep_counted,5
qdec_top-splits,bench_sweep_errors,40
qdec_top-splits,bench_sweep_okay,148
qdec_top-splits,bench_sweep_points,188
qdec_top-splits,bench_window_dropped,65
qdec_top-splits,bench_window_rows,1393
qdec_top-splits,bench_window_splits,27
qdec_top-splits,bench_window_windows,276
qdec_top-splits,bench_workload_cycles,8004
qdec_top-splits,bench_workload_pairs_per_kcycle,264.7
qdec_top-splits,bench_workload_rows_per_kcycle,55.9
qdec_top-splits,bench_workload_splits,40
qdec_top-splits,cell_area_um2,3262
qdec_top-splits,core_area_um2,60602.7
qdec_top-splits,die_area_um2,61564.9
qdec_top-splits,excepted_endpoints,180
qdec_top-splits,exceptions,14
qdec_top-splits,hold_slack_ns,0.010071
qdec_top-splits,max_delays_ns,0.943
qdec_top-splits,period_ns,0.943
qdec_top-splits,power_mw,54.9872
qdec_top-splits,setup_slack_ns,0.067025
qdec_top-splits,synth_cells,14708
qdec_top-splits,timed_endpoints,21485
qdec_top-splits,wire_length_um,277667
qdec_top_deep,bench_bist_cycles,2715
qdec_top_deep,bench_bist_macros_swept,18
qdec_top_deep,bench_bist_ready_cycles,2633
qdec_top_deep,bench_cases,8
qdec_top_deep,bench_cut_writes_taken,4
qdec_top_deep,bench_cycles,10365
qdec_top_deep,bench_errors,0
qdec_top_deep,bench_first_windows,7
qdec_top_deep,bench_ingest_rows_per_kcycle,492.7
qdec_top_deep,bench_peak_end_ns,7253.2
qdec_top_deep,bench_peak_start_ns,773.2
qdec_top_deep,bench_repeat_transfers,2578
qdec_top_deep,bench_round_cycles_max,132
qdec_top_deep,bench_round_overhead_cycles,4
qdec_top_deep,bench_slots,64
qdec_top_deep,bench_split_sweep_cleared,10
qdec_top_deep,bench_split_sweep_counted,5
qdec_top_deep,bench_stall_rows,700
qdec_top_deep,bench_stall_windows,72
qdec_top_deep,bench_stall_windows_short,80
qdec_top_deep,bench_sweep_errors,40
qdec_top_deep,bench_sweep_okay,148
qdec_top_deep,bench_sweep_points,188
qdec_top_deep,bench_window_dropped,65
qdec_top_deep,bench_window_rows,1393
qdec_top_deep,bench_window_splits,27
qdec_top_deep,bench_window_windows,276
qdec_top_deep,bench_workload_cycles,8004
qdec_top_deep,bench_workload_pairs_per_kcycle,264.7
qdec_top_deep,bench_workload_rows_per_kcycle,55.9
qdec_top_deep,bench_workload_splits,40
qdec_top_deep,cell_area_um2,3583.76
qdec_top_deep,core_area_um2,77303.5
qdec_top_deep,die_area_um2,78381.6
qdec_top_deep,excepted_endpoints,180
qdec_top_deep,exceptions,14
qdec_top_deep,hold_slack_ns,0.009265
qdec_top_deep,max_delays_ns,0.943
qdec_top_deep,period_ns,0.943
qdec_top_deep,power_mw,82.8716
qdec_top_deep,setup_slack_ns,0.108987
qdec_top_deep,synth_cells,17395
qdec_top_deep,timed_endpoints,24505
qdec_top_deep,wire_length_um,261407
qdec_top_fast,bench_bist_cycles,2676
qdec_top_fast,bench_bist_macros_swept,9
qdec_top_fast,bench_bist_ready_cycles,2634
qdec_top_fast,bench_cases,8
qdec_top_fast,bench_cut_writes_taken,4
qdec_top_fast,bench_cycles,10755
qdec_top_fast,bench_errors,0
qdec_top_fast,bench_first_windows,7
qdec_top_fast,bench_ingest_rows_per_kcycle,492.7
qdec_top_fast,bench_peak_end_ns,6163.2
qdec_top_fast,bench_peak_start_ns,703.2
qdec_top_fast,bench_repeat_transfers,2578
qdec_top_fast,bench_round_cycles_max,132
qdec_top_fast,bench_round_overhead_cycles,4
qdec_top_fast,bench_slots,64
qdec_top_fast,bench_split_sweep_cleared,9
qdec_top_fast,bench_split_sweep_counted,5
qdec_top_fast,bench_sweep_errors,40
qdec_top_fast,bench_sweep_okay,168
qdec_top_fast,bench_sweep_points,208
qdec_top_fast,bench_window_dropped,39
qdec_top_fast,bench_window_rows,1392
qdec_top_fast,bench_window_splits,25
qdec_top_fast,bench_window_windows,281
qdec_top_fast,bench_workload_cycles,7973
qdec_top_fast,bench_workload_pairs_per_kcycle,265.7
qdec_top_fast,bench_workload_rows_per_kcycle,55.9
qdec_top_fast,bench_workload_splits,40
qdec_top_fast,cell_area_um2,3283.53
qdec_top_fast,core_area_um2,60806.7
qdec_top_fast,die_area_um2,61770.4
qdec_top_fast,excepted_endpoints,180
qdec_top_fast,exceptions,14
qdec_top_fast,hold_slack_ns,0.00791
qdec_top_fast,max_delays_ns,0.8
qdec_top_fast,period_ns,0.8
qdec_top_fast,power_mw,64.8167
qdec_top_fast,setup_slack_ns,0.038062
qdec_top_fast,synth_cells,15010
qdec_top_fast,timed_endpoints,21485
qdec_top_fast,wire_length_um,265701
qdec_top_lp,bench_bist_cycles,2652
qdec_top_lp,bench_bist_macros_swept,9
qdec_top_lp,bench_bist_ready_cycles,2634
qdec_top_lp,bench_cases,8
qdec_top_lp,bench_cut_writes_taken,4
qdec_top_lp,bench_cycles,10365
qdec_top_lp,bench_errors,0
qdec_top_lp,bench_first_windows,7
qdec_top_lp,bench_ingest_rows_per_kcycle,492.7
qdec_top_lp,bench_lockstep_cycles,33708
qdec_top_lp,bench_peak_end_ns,7253.2
qdec_top_lp,bench_peak_start_ns,773.2
qdec_top_lp,bench_repeat_transfers,2578
qdec_top_lp,bench_round_cycles_max,132
qdec_top_lp,bench_round_overhead_cycles,4
qdec_top_lp,bench_slots,64
qdec_top_lp,bench_split_sweep_cleared,10
qdec_top_lp,bench_split_sweep_counted,5
qdec_top_lp,bench_sweep_errors,40
qdec_top_lp,bench_sweep_okay,148
qdec_top_lp,bench_sweep_points,188
qdec_top_lp,bench_window_dropped,65
qdec_top_lp,bench_window_rows,1393
qdec_top_lp,bench_window_splits,27
qdec_top_lp,bench_window_windows,276
qdec_top_lp,bench_workload_cycles,8004
qdec_top_lp,bench_workload_pairs_per_kcycle,264.7
qdec_top_lp,bench_workload_rows_per_kcycle,55.9
qdec_top_lp,bench_workload_splits,40
qdec_top_lp,cell_area_um2,2947.11
qdec_top_lp,core_area_um2,60602.7
qdec_top_lp,die_area_um2,61564.9
qdec_top_lp,excepted_endpoints,180
qdec_top_lp,exceptions,14
qdec_top_lp,hold_slack_ns,0.007115
qdec_top_lp,max_delays_ns,0.943
qdec_top_lp,period_ns,0.943
qdec_top_lp,power_mw,50.8472
qdec_top_lp,setup_slack_ns,0.06126
qdec_top_lp,synth_cells,11220
qdec_top_lp,timed_endpoints,21773
qdec_top_lp,wire_length_um,193481
qdec_top_wide,bench_bist_cycles,2652
qdec_top_wide,bench_bist_macros_swept,9
qdec_top_wide,bench_bist_ready_cycles,2634
qdec_top_wide,bench_cases,8
qdec_top_wide,bench_cut_writes_taken,4
qdec_top_wide,bench_cycles,10365
qdec_top_wide,bench_errors,0
qdec_top_wide,bench_first_windows,7
qdec_top_wide,bench_ingest_rows_per_kcycle,492.7
qdec_top_wide,bench_peak_end_ns,7253.2
qdec_top_wide,bench_peak_start_ns,773.2
qdec_top_wide,bench_repeat_transfers,2578
qdec_top_wide,bench_round_cycles_max,132
qdec_top_wide,bench_round_overhead_cycles,4
qdec_top_wide,bench_slots,64
qdec_top_wide,bench_split_sweep_cleared,10
qdec_top_wide,bench_split_sweep_counted,5
qdec_top_wide,bench_sweep_errors,40
qdec_top_wide,bench_sweep_okay,148
qdec_top_wide,bench_sweep_points,188
qdec_top_wide,bench_window_dropped,65
qdec_top_wide,bench_window_rows,1393
qdec_top_wide,bench_window_splits,27
qdec_top_wide,bench_window_windows,276
qdec_top_wide,bench_workload_cycles,8004
qdec_top_wide,bench_workload_pairs_per_kcycle,264.7
qdec_top_wide,bench_workload_rows_per_kcycle,55.9
qdec_top_wide,bench_workload_splits,40
qdec_top_wide,cell_area_um2,3331.08
qdec_top_wide,core_area_um2,60946
qdec_top_wide,die_area_um2,62049.6
qdec_top_wide,excepted_endpoints,180
qdec_top_wide,exceptions,14
qdec_top_wide,hold_slack_ns,0.006738
qdec_top_wide,max_delays_ns,0.943
qdec_top_wide,period_ns,0.943
qdec_top_wide,power_mw,55.1302
qdec_top_wide,setup_slack_ns,0.043589
qdec_top_wide,synth_cells,14708
qdec_top_wide,timed_endpoints,21485
qdec_top_wide,wire_length_um,280482
