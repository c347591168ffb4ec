name,figure,value
tme_matcher,bench_compact_prq_stall_cycles,1766
tme_matcher,bench_compact_umq_stall_cycles,1766
tme_matcher,bench_cycles,9886
tme_matcher,bench_drain_completion_pct,100
tme_matcher,bench_drain_rate_pct,52
tme_matcher,bench_longlived_next_row_prq_rate_pct,80
tme_matcher,bench_longlived_next_row_prq_stall_cycles,146
tme_matcher,bench_longlived_next_row_umq_rate_pct,80
tme_matcher,bench_longlived_next_row_umq_stall_cycles,146
tme_matcher,bench_longlived_prq_longest_stall,0
tme_matcher,bench_longlived_prq_rate_pct,99
tme_matcher,bench_longlived_umq_longest_stall,0
tme_matcher,bench_longlived_umq_rate_pct,99
tme_matcher,bench_matcher_hit_latency_cycles,6
tme_matcher,bench_nearly_full_prq_longest_stall,0
tme_matcher,bench_nearly_full_prq_rate_pct,100
tme_matcher,bench_nearly_full_umq_longest_stall,0
tme_matcher,bench_nearly_full_umq_rate_pct,100
tme_matcher,bench_one_bus_rate_pct,100
tme_matcher,bench_requests,6620
tme_matcher,bench_rows_prq_rate_pct,100
tme_matcher,bench_rows_prq_stall_cycles,0
tme_matcher,bench_rows_umq_rate_pct,100
tme_matcher,bench_rows_umq_stall_cycles,0
tme_matcher,bench_sparse_rate_pct,84
tme_matcher,bench_walk_prq_hit_cycles,262
tme_matcher,bench_walk_prq_holes_saved_cycles,7
tme_matcher,bench_walk_prq_three_misses_cycles,774
tme_matcher,bench_walk_umq_hit_cycles,262
tme_matcher,bench_walk_umq_holes_saved_cycles,7
tme_matcher,bench_walk_umq_three_misses_cycles,774
tme_matcher,cell_area_um2,6701.64
tme_matcher,core_area_um2,29513.3
tme_matcher,die_area_um2,31432.7
tme_matcher,excepted_endpoints,0
tme_matcher,exceptions,1
tme_matcher,hold_slack_ns,0.0134
tme_matcher,period_ns,1.1428
tme_matcher,power_mw,27.9546
tme_matcher,setup_slack_ns,0.014239
tme_matcher,synth_cells,38995
tme_matcher,timed_endpoints,46706
tme_matcher,wire_length_um,447417
tme_matcher-1_2,bench_compact_prq_stall_cycles,1766
tme_matcher-1_2,bench_compact_umq_stall_cycles,1766
tme_matcher-1_2,bench_cycles,9886
tme_matcher-1_2,bench_drain_completion_pct,100
tme_matcher-1_2,bench_drain_rate_pct,52
tme_matcher-1_2,bench_longlived_next_row_prq_rate_pct,80
tme_matcher-1_2,bench_longlived_next_row_prq_stall_cycles,146
tme_matcher-1_2,bench_longlived_next_row_umq_rate_pct,80
tme_matcher-1_2,bench_longlived_next_row_umq_stall_cycles,146
tme_matcher-1_2,bench_longlived_prq_longest_stall,0
tme_matcher-1_2,bench_longlived_prq_rate_pct,99
tme_matcher-1_2,bench_longlived_umq_longest_stall,0
tme_matcher-1_2,bench_longlived_umq_rate_pct,99
tme_matcher-1_2,bench_matcher_hit_latency_cycles,6
tme_matcher-1_2,bench_nearly_full_prq_longest_stall,0
tme_matcher-1_2,bench_nearly_full_prq_rate_pct,100
tme_matcher-1_2,bench_nearly_full_umq_longest_stall,0
tme_matcher-1_2,bench_nearly_full_umq_rate_pct,100
tme_matcher-1_2,bench_one_bus_rate_pct,100
tme_matcher-1_2,bench_requests,6620
tme_matcher-1_2,bench_rows_prq_rate_pct,100
tme_matcher-1_2,bench_rows_prq_stall_cycles,0
tme_matcher-1_2,bench_rows_umq_rate_pct,100
tme_matcher-1_2,bench_rows_umq_stall_cycles,0
tme_matcher-1_2,bench_sparse_rate_pct,84
tme_matcher-1_2,bench_walk_prq_hit_cycles,262
tme_matcher-1_2,bench_walk_prq_holes_saved_cycles,7
tme_matcher-1_2,bench_walk_prq_three_misses_cycles,774
tme_matcher-1_2,bench_walk_umq_hit_cycles,262
tme_matcher-1_2,bench_walk_umq_holes_saved_cycles,7
tme_matcher-1_2,bench_walk_umq_three_misses_cycles,774
tme_matcher-1_2,cell_area_um2,6821.56
tme_matcher-1_2,core_area_um2,29513.3
tme_matcher-1_2,die_area_um2,31432.7
tme_matcher-1_2,excepted_endpoints,0
tme_matcher-1_2,exceptions,1
tme_matcher-1_2,hold_slack_ns,0.013325
tme_matcher-1_2,period_ns,1.1428
tme_matcher-1_2,power_mw,27.9558
tme_matcher-1_2,setup_slack_ns,0.014189
tme_matcher-1_2,synth_cells,38995
tme_matcher-1_2,timed_endpoints,46706
tme_matcher-1_2,wire_length_um,448166
tme_top,bench_after_both_resets_rate_pct,100
tme_top,bench_after_core_reset_rate_pct,100
tme_top,bench_before_both_resets_rate_pct,100
tme_top,bench_before_core_reset_rate_pct,100
tme_top,bench_cycles,9584
tme_top,bench_drain_one_matcher_pct,100
tme_top,bench_drain_rate_pct,100
tme_top,bench_drain_spread_pct,100
tme_top,bench_hit_latency_cycles,9
tme_top,bench_hit_rate_pct,100
tme_top,bench_hit_rate_several_pct,100
tme_top,bench_hit_rate_single_pct,100
tme_top,cell_area_um2,6223.71
tme_top,core_area_um2,319258
tme_top,die_area_um2,319885
tme_top,excepted_endpoints,492
tme_top,exceptions,14
tme_top,hold_slack_ns,0.009157
tme_top,max_delays_ns,1.1428
tme_top,period_ns,1.1428
tme_top,power_mw,231.805
tme_top,setup_slack_ns,0.050087
tme_top,synth_cells,18988
tme_top,timed_endpoints,43148
tme_top,wire_length_um,1.0264e+06
tme_top-1_1,bench_after_both_resets_rate_pct,100
tme_top-1_1,bench_after_core_reset_rate_pct,100
tme_top-1_1,bench_before_both_resets_rate_pct,100
tme_top-1_1,bench_before_core_reset_rate_pct,100
tme_top-1_1,bench_cycles,9584
tme_top-1_1,bench_drain_one_matcher_pct,100
tme_top-1_1,bench_drain_rate_pct,100
tme_top-1_1,bench_drain_spread_pct,100
tme_top-1_1,bench_hit_latency_cycles,9
tme_top-1_1,bench_hit_rate_pct,100
tme_top-1_1,bench_hit_rate_several_pct,100
tme_top-1_1,bench_hit_rate_single_pct,100
tme_top-1_1,cell_area_um2,6225.03
tme_top-1_1,core_area_um2,319258
tme_top-1_1,die_area_um2,319885
tme_top-1_1,excepted_endpoints,492
tme_top-1_1,exceptions,14
tme_top-1_1,hold_slack_ns,0.009157
tme_top-1_1,max_delays_ns,1.1428
tme_top-1_1,period_ns,1.1428
tme_top-1_1,power_mw,231.83
tme_top-1_1,setup_slack_ns,0.050087
tme_top-1_1,synth_cells,18947
tme_top-1_1,timed_endpoints,43148
tme_top-1_1,wire_length_um,1.02762e+06
tme_top-1_2,bench_after_both_resets_rate_pct,100
tme_top-1_2,bench_after_core_reset_rate_pct,100
tme_top-1_2,bench_before_both_resets_rate_pct,100
tme_top-1_2,bench_before_core_reset_rate_pct,100
tme_top-1_2,bench_cycles,9584
tme_top-1_2,bench_drain_one_matcher_pct,100
tme_top-1_2,bench_drain_rate_pct,100
tme_top-1_2,bench_drain_spread_pct,100
tme_top-1_2,bench_hit_latency_cycles,9
tme_top-1_2,bench_hit_rate_pct,100
tme_top-1_2,bench_hit_rate_several_pct,100
tme_top-1_2,bench_hit_rate_single_pct,100
tme_top-1_2,cell_area_um2,6352.61
tme_top-1_2,core_area_um2,319258
tme_top-1_2,die_area_um2,319885
tme_top-1_2,excepted_endpoints,492
tme_top-1_2,exceptions,14
tme_top-1_2,hold_slack_ns,0.009157
tme_top-1_2,max_delays_ns,1.1428
tme_top-1_2,period_ns,1.1428
tme_top-1_2,power_mw,231.841
tme_top-1_2,setup_slack_ns,0.053346
tme_top-1_2,synth_cells,18947
tme_top-1_2,timed_endpoints,43148
tme_top-1_2,wire_length_um,1.02831e+06
tme_top-1_3,bench_after_both_resets_rate_pct,100
tme_top-1_3,bench_after_core_reset_rate_pct,100
tme_top-1_3,bench_before_both_resets_rate_pct,100
tme_top-1_3,bench_before_core_reset_rate_pct,100
tme_top-1_3,bench_cycles,9584
tme_top-1_3,bench_drain_one_matcher_pct,100
tme_top-1_3,bench_drain_rate_pct,100
tme_top-1_3,bench_drain_spread_pct,100
tme_top-1_3,bench_hit_latency_cycles,9
tme_top-1_3,bench_hit_rate_pct,100
tme_top-1_3,bench_hit_rate_several_pct,100
tme_top-1_3,bench_hit_rate_single_pct,100
tme_top-1_3,cell_area_um2,6352.61
tme_top-1_3,core_area_um2,319258
tme_top-1_3,die_area_um2,319885
tme_top-1_3,excepted_endpoints,492
tme_top-1_3,exceptions,14
tme_top-1_3,hold_slack_ns,0.009157
tme_top-1_3,max_delays_ns,1.1428
tme_top-1_3,period_ns,1.1428
tme_top-1_3,power_mw,231.865
tme_top-1_3,setup_slack_ns,0.053853
tme_top-1_3,synth_cells,18988
tme_top-1_3,timed_endpoints,43148
tme_top-1_3,wire_length_um,1.0295e+06
tme_top-1_3_1,bench_after_both_resets_rate_pct,100
tme_top-1_3_1,bench_after_core_reset_rate_pct,100
tme_top-1_3_1,bench_before_both_resets_rate_pct,100
tme_top-1_3_1,bench_before_core_reset_rate_pct,100
tme_top-1_3_1,bench_cycles,9584
tme_top-1_3_1,bench_drain_one_matcher_pct,100
tme_top-1_3_1,bench_drain_rate_pct,100
tme_top-1_3_1,bench_drain_spread_pct,100
tme_top-1_3_1,bench_hit_latency_cycles,9
tme_top-1_3_1,bench_hit_rate_pct,100
tme_top-1_3_1,bench_hit_rate_several_pct,100
tme_top-1_3_1,bench_hit_rate_single_pct,100
tme_top-1_3_1,cell_area_um2,6352.61
tme_top-1_3_1,core_area_um2,319258
tme_top-1_3_1,die_area_um2,319885
tme_top-1_3_1,excepted_endpoints,492
tme_top-1_3_1,exceptions,14
tme_top-1_3_1,hold_slack_ns,0.009157
tme_top-1_3_1,max_delays_ns,1.1428
tme_top-1_3_1,period_ns,1.1428
tme_top-1_3_1,power_mw,231.865
tme_top-1_3_1,setup_slack_ns,0.053853
tme_top-1_3_1,synth_cells,18976
tme_top-1_3_1,timed_endpoints,43148
tme_top-1_3_1,wire_length_um,1.02953e+06
