name,figure,value
crummock_cc,bench_cycles,8631
crummock_cc,bench_hit_latency_cycles,6
crummock_cc,bench_miss_entries,43
crummock_cc,bench_miss_lines_per_cycle,0.25
crummock_cc,bench_steady_end_ns,5457.2
crummock_cc,bench_steady_start_ns,1902
crummock_cc,cell_area_um2,9832.37
crummock_cc,core_area_um2,39101.5
crummock_cc,die_area_um2,40878.1
crummock_cc,excepted_endpoints,188
crummock_cc,exceptions,18
crummock_cc,hold_slack_ns,0.008371
crummock_cc,max_delays_ns,13.611
crummock_cc,miss_throughput_ratio,1
crummock_cc,period_ns,1.111
crummock_cc,power_mw,132.84
crummock_cc,setup_slack_ns,0.047142
crummock_cc,synth_cells,49734
crummock_cc,timed_endpoints,54075
crummock_cc,wire_length_um,563187
