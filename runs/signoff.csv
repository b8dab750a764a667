name,figure,value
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
wishram,cell_area_um2,6783.58
wishram,core_area_um2,25719.1
wishram,die_area_um2,26595.1
wishram,excepted_endpoints,308
wishram,exceptions,16
wishram,hold_slack_ns,0.009123
wishram,max_delays_ns,1.25
wishram,period_ns,1.25
wishram,power_mw,69.3347
wishram,setup_slack_ns,0.014507
wishram,synth_cells,49365
wishram,timed_endpoints,25096
wishram,wire_length_um,396043
