name,figure,value
wishram,bench_contended_walk_check_rate,0.0444
wishram,bench_contended_walk_enqueue_rate,0.9626
wishram,bench_contended_walk_held_share,0.5
wishram,bench_contended_walk_rtx_latency_cycles,53
wishram,bench_contended_walk_wait_max,62
wishram,bench_contention_rtx_latency_cycles,53
wishram,bench_contention_walk_check_rate,0.1538
wishram,bench_contention_walk_wait_max,62
wishram,bench_cycles,31629
wishram,bench_egress_rate,1
wishram,bench_enqueue_rate,1
wishram,bench_free_latency_cycles,9
wishram,bench_free_rate,0.9953
wishram,bench_full_ring_stall_cycles,327
wishram,bench_lockstep_egress_rate,1
wishram,bench_lockstep_enqueue_rate,1
wishram,bench_lockstep_free_rate,1
wishram,bench_lockstep_window_cycles,10000
wishram,bench_payload_egress_rate,1
wishram,bench_retransmit_rate,1
wishram,bench_rtx_latency_cycles,8
wishram,bench_walk0_check_rate,0.3438
wishram,bench_walk1_check_rate,0.3281
wishram,bench_walk2_check_rate,0.3281
wishram,bench_walk_alone_check_rate,1
wishram,cell_area_um2,7175.28
wishram,core_area_um2,25719.1
wishram,die_area_um2,26595.1
wishram,excepted_endpoints,308
wishram,exceptions,16
wishram,hold_slack_ns,0.009566
wishram,max_delays_ns,1.25
wishram,period_ns,1.25
wishram,power_mw,69.7717
wishram,setup_slack_ns,0.093903
wishram,synth_cells,49365
wishram,timed_endpoints,25312
wishram,wire_length_um,402454
wishram_850,bench_contended_walk_check_rate,0.0444
wishram_850,bench_contended_walk_enqueue_rate,0.9626
wishram_850,bench_contended_walk_held_share,0.5
wishram_850,bench_contended_walk_rtx_latency_cycles,53
wishram_850,bench_contended_walk_wait_max,62
wishram_850,bench_contention_rtx_latency_cycles,82
wishram_850,bench_contention_walk_check_rate,0.1509
wishram_850,bench_contention_walk_wait_max,74
wishram_850,bench_cycles,31749
wishram_850,bench_egress_rate,1
wishram_850,bench_enqueue_rate,1
wishram_850,bench_free_latency_cycles,9
wishram_850,bench_free_rate,0.9952
wishram_850,bench_full_ring_stall_cycles,327
wishram_850,bench_lockstep_egress_rate,1
wishram_850,bench_lockstep_enqueue_rate,1
wishram_850,bench_lockstep_free_rate,1
wishram_850,bench_lockstep_window_cycles,10000
wishram_850,bench_payload_egress_rate,1
wishram_850,bench_retransmit_rate,1
wishram_850,bench_rtx_latency_cycles,8
wishram_850,bench_walk0_check_rate,0.3438
wishram_850,bench_walk1_check_rate,0.3281
wishram_850,bench_walk2_check_rate,0.3281
wishram_850,bench_walk_alone_check_rate,1
wishram_850,cell_area_um2,7175.28
wishram_850,core_area_um2,25719.1
wishram_850,die_area_um2,26595.1
wishram_850,excepted_endpoints,308
wishram_850,exceptions,16
wishram_850,hold_slack_ns,0.009566
wishram_850,max_delays_ns,1.176
wishram_850,period_ns,1.176
wishram_850,power_mw,74.0138
wishram_850,setup_slack_ns,0.019903
wishram_850,synth_cells,49365
wishram_850,timed_endpoints,25312
wishram_850,wire_length_um,402454
wishram_eco,bench_contended_walk_check_rate,0.4211
wishram_eco,bench_contended_walk_enqueue_rate,0.6923
wishram_eco,bench_contended_walk_held_share,0.5
wishram_eco,bench_contended_walk_rtx_latency_cycles,11
wishram_eco,bench_contended_walk_wait_max,3
wishram_eco,bench_contention_enqueue_rate,0.325
wishram_eco,bench_contention_rtx_latency_cycles,11
wishram_eco,bench_contention_walk_check_rate,0.8
wishram_eco,bench_contention_walk_wait_max,3
wishram_eco,bench_cycles,31757
wishram_eco,bench_egress_rate,1
wishram_eco,bench_enqueue_rate,1
wishram_eco,bench_free_latency_cycles,9
wishram_eco,bench_free_rate,0.9951
wishram_eco,bench_full_ring_stall_cycles,327
wishram_eco,bench_lockstep_egress_rate,1
wishram_eco,bench_lockstep_enqueue_rate,1
wishram_eco,bench_lockstep_free_rate,1
wishram_eco,bench_lockstep_window_cycles,10000
wishram_eco,bench_payload_egress_rate,1
wishram_eco,bench_retransmit_rate,1
wishram_eco,bench_rtx_latency_cycles,8
wishram_eco,bench_share_enqueue_rate,0.8125
wishram_eco,bench_urgent_off_first_read_denials,44
wishram_eco,bench_walk0_check_rate,0.3438
wishram_eco,bench_walk1_check_rate,0.3281
wishram_eco,bench_walk2_check_rate,0.3281
wishram_eco,bench_walk_alone_check_rate,1
wishram_eco,cell_area_um2,7175.28
wishram_eco,core_area_um2,25719.1
wishram_eco,die_area_um2,26595.1
wishram_eco,eco_cells_added,0
wishram_eco,eco_cells_moved,0
wishram_eco,eco_cells_removed,0
wishram_eco,eco_cells_resized,0
wishram_eco,eco_nets_rerouted,275
wishram_eco,excepted_endpoints,308
wishram_eco,exceptions,16
wishram_eco,hold_slack_ns,0.009433
wishram_eco,max_delays_ns,1.25
wishram_eco,period_ns,1.25
wishram_eco,power_mw,69.7476
wishram_eco,setup_slack_ns,0.094997
wishram_eco,synth_cells,50233
wishram_eco,timed_endpoints,25348
wishram_eco,wire_length_um,404183
wishram_eco_850,bench_contended_walk_check_rate,0.4211
wishram_eco_850,bench_contended_walk_enqueue_rate,0.6923
wishram_eco_850,bench_contended_walk_held_share,0.5
wishram_eco_850,bench_contended_walk_rtx_latency_cycles,11
wishram_eco_850,bench_contended_walk_wait_max,3
wishram_eco_850,bench_contention_enqueue_rate,0.3077
wishram_eco_850,bench_contention_rtx_latency_cycles,11
wishram_eco_850,bench_contention_walk_check_rate,0.8205
wishram_eco_850,bench_contention_walk_wait_max,3
wishram_eco_850,bench_cycles,31902
wishram_eco_850,bench_egress_rate,1
wishram_eco_850,bench_enqueue_rate,1
wishram_eco_850,bench_free_latency_cycles,9
wishram_eco_850,bench_free_rate,0.9955
wishram_eco_850,bench_full_ring_stall_cycles,327
wishram_eco_850,bench_lockstep_egress_rate,1
wishram_eco_850,bench_lockstep_enqueue_rate,1
wishram_eco_850,bench_lockstep_free_rate,1
wishram_eco_850,bench_lockstep_window_cycles,10000
wishram_eco_850,bench_payload_egress_rate,1
wishram_eco_850,bench_retransmit_rate,0.9995
wishram_eco_850,bench_rtx_latency_cycles,8
wishram_eco_850,bench_share_enqueue_rate,0.8125
wishram_eco_850,bench_urgent_off_first_read_denials,44
wishram_eco_850,bench_walk0_check_rate,0.3436
wishram_eco_850,bench_walk1_check_rate,0.328
wishram_eco_850,bench_walk2_check_rate,0.328
wishram_eco_850,bench_walk_alone_check_rate,1
wishram_eco_850,cell_area_um2,7175.28
wishram_eco_850,core_area_um2,25719.1
wishram_eco_850,die_area_um2,26595.1
wishram_eco_850,eco_cells_added,0
wishram_eco_850,eco_cells_moved,0
wishram_eco_850,eco_cells_removed,0
wishram_eco_850,eco_cells_resized,0
wishram_eco_850,eco_nets_rerouted,275
wishram_eco_850,excepted_endpoints,308
wishram_eco_850,exceptions,16
wishram_eco_850,hold_slack_ns,0.009433
wishram_eco_850,max_delays_ns,1.176
wishram_eco_850,period_ns,1.176
wishram_eco_850,power_mw,74.0017
wishram_eco_850,setup_slack_ns,0.020997
wishram_eco_850,synth_cells,50233
wishram_eco_850,timed_endpoints,25348
wishram_eco_850,wire_length_um,404183
