name,figure,value
wishram,bench_cycles,31581
wishram,bench_egress_rate,1
wishram,bench_enqueue_rate,1
wishram,bench_free_rate,0.995
wishram,bench_full_ring_stall_cycles,327
wishram,bench_lockstep_egress_rate,1
wishram,bench_lockstep_enqueue_rate,1
wishram,bench_lockstep_free_rate,1
wishram,bench_retransmit_rate,0.999
wishram,bench_rtx_latency_cycles,8
wishram,bench_walk0_check_rate,0.3434
wishram,bench_walk1_check_rate,0.3278
wishram,bench_walk2_check_rate,0.3278
wishram,cell_area_um2,6785.94
wishram,core_area_um2,25719.1
wishram,die_area_um2,26595.1
wishram,excepted_endpoints,308
wishram,exceptions,16
wishram,hold_slack_ns,-0.000708
wishram,max_delays_ns,1.25
wishram,period_ns,1.25
wishram,power_mw,69.2666
wishram,setup_slack_ns,0.004551
wishram,synth_cells,49507
wishram,timed_endpoints,25316
wishram,wire_length_um,381912
