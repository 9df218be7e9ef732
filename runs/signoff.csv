name,figure,value
voq_port,bench_cell_latency_max_cycles,17
voq_port,bench_credit_latency_max_cycles,2
voq_port,bench_throughput_beats_per_9_cycles,32
voq_port,cell_area_um2,10671.9
voq_port,core_area_um2,44830.7
voq_port,die_area_um2,45483.1
voq_port,excepted_endpoints,0
voq_port,exceptions,2
voq_port,hold_slack_ns,0.007311
voq_port,period_ns,0.7111
voq_port,power_mw,163.156
voq_port,setup_slack_ns,0.014582
voq_port,synth_cells,66279
voq_port,timed_endpoints,50764
voq_port,wire_length_um,763452
