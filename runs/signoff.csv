name,figure,value
voq_port,bench_cell_latency_max_cycles,17
voq_port,bench_credit_held_after_return_64_cycles,36
voq_port,bench_credit_held_bound_64_cycles,8448
voq_port,bench_credit_held_wait_64_cycles,153
voq_port,bench_credit_latency_max_cycles,2
voq_port,bench_throughput_beats_per_9_cycles,32
voq_port,cell_area_um2,11584.8
voq_port,core_area_um2,44830.7
voq_port,die_area_um2,45483.1
voq_port,excepted_endpoints,0
voq_port,exceptions,2
voq_port,hold_slack_ns,0.012614
voq_port,period_ns,0.7111
voq_port,power_mw,164.637
voq_port,setup_slack_ns,0.011836
voq_port,synth_cells,73692
voq_port,timed_endpoints,53576
voq_port,wire_length_um,815403
voq_quad,bench_cell_latency_max_cycles,17
voq_quad,bench_credit_held_after_return_64_cycles,36
voq_quad,bench_credit_held_bound_64_cycles,8448
voq_quad,bench_credit_held_wait_64_cycles,153
voq_quad,bench_credit_latency_max_cycles,2
voq_quad,bench_reserve_channels_normal_contests,8
voq_quad,bench_reserve_channels_worst_cycles,14
voq_quad,bench_throughput_beats_per_9_cycles,32
voq_quad,cell_area_um2,8465.72
voq_quad,core_area_um2,290719
voq_quad,die_area_um2,292691
voq_quad,excepted_endpoints,234
voq_quad,exceptions,16
voq_quad,hold_slack_ns,0.007831
voq_quad,max_delays_ns,10.7111
voq_quad,period_ns,0.7111
voq_quad,power_mw,745.936
voq_quad,setup_slack_ns,0.007279
voq_quad,synth_cells,40115
voq_quad,timed_endpoints,43568
voq_quad,wire_length_um,1.77387e+06
