name,figure,value
crummock_cc,bench_copy_steering_rready_low_cycles,6
crummock_cc,bench_cycles,8643
crummock_cc,bench_hit_latency_cycles,6
crummock_cc,bench_miss_entries,43
crummock_cc,bench_miss_lines_per_cycle,0.25
crummock_cc,bench_narrow_spread_reads_per_cycle,0.7805
crummock_cc,bench_narrow_spread_ready_low_cycles,18
crummock_cc,bench_narrow_strip_cycles_per_4_lines,190.8
crummock_cc,bench_narrow_strip_reads_per_cycle,0.0473
crummock_cc,bench_narrow_strip_ready_low_cycles,1289
crummock_cc,bench_steady_end_ns,5457.2
crummock_cc,bench_steady_start_ns,1902
crummock_cc,cell_area_um2,9689.43
crummock_cc,core_area_um2,39101.5
crummock_cc,die_area_um2,40878.1
crummock_cc,excepted_endpoints,192
crummock_cc,exceptions,18
crummock_cc,hold_slack_ns,0.008912
crummock_cc,max_delays_ns,13.611
crummock_cc,miss_throughput_ratio,1
crummock_cc,period_ns,1.111
crummock_cc,power_mw,51.6582
crummock_cc,setup_slack_ns,0.103618
crummock_cc,synth_cells,53452
crummock_cc,timed_endpoints,54229
crummock_cc,wire_length_um,641324
crummock_cc_1g,bench_copy_steering_rready_low_cycles,6
crummock_cc_1g,bench_cycles,8645
crummock_cc_1g,bench_hit_latency_cycles,6
crummock_cc_1g,bench_miss_entries,43
crummock_cc_1g,bench_miss_lines_per_cycle,0.25
crummock_cc_1g,bench_narrow_spread_reads_per_cycle,0.7805
crummock_cc_1g,bench_narrow_spread_ready_low_cycles,18
crummock_cc_1g,bench_narrow_strip_cycles_per_4_lines,190.8
crummock_cc_1g,bench_narrow_strip_reads_per_cycle,0.0473
crummock_cc_1g,bench_narrow_strip_ready_low_cycles,1289
crummock_cc_1g,bench_steady_end_ns,4913
crummock_cc_1g,bench_steady_start_ns,1713
crummock_cc_1g,cell_area_um2,9689.43
crummock_cc_1g,core_area_um2,39101.5
crummock_cc_1g,die_area_um2,40878.1
crummock_cc_1g,excepted_endpoints,192
crummock_cc_1g,exceptions,18
crummock_cc_1g,hold_slack_ns,0.008912
crummock_cc_1g,max_delays_ns,13.5
crummock_cc_1g,miss_throughput_ratio,1
crummock_cc_1g,period_ns,1
crummock_cc_1g,power_mw,57.413
crummock_cc_1g,setup_slack_ns,0.069018
crummock_cc_1g,synth_cells,53452
crummock_cc_1g,timed_endpoints,54229
crummock_cc_1g,wire_length_um,641324
crummock_cc_eco,bench_copy_steering_rready_low_cycles,6
crummock_cc_eco,bench_cycles,8631
crummock_cc_eco,bench_hit_latency_cycles,6
crummock_cc_eco,bench_miss_entries,43
crummock_cc_eco,bench_miss_lines_per_cycle,0.25
crummock_cc_eco,bench_narrow_spread_reads_per_cycle,0.7805
crummock_cc_eco,bench_narrow_spread_ready_low_cycles,18
crummock_cc_eco,bench_narrow_strip_cycles_per_4_lines,190.8
crummock_cc_eco,bench_narrow_strip_reads_per_cycle,0.0473
crummock_cc_eco,bench_narrow_strip_ready_low_cycles,1289
crummock_cc_eco,bench_steady_end_ns,5457.2
crummock_cc_eco,bench_steady_start_ns,1902
crummock_cc_eco,cell_area_um2,9239.74
crummock_cc_eco,core_area_um2,39101.5
crummock_cc_eco,die_area_um2,40878.1
crummock_cc_eco,excepted_endpoints,192
crummock_cc_eco,exceptions,18
crummock_cc_eco,hold_slack_ns,0.007719
crummock_cc_eco,max_delays_ns,13.611
crummock_cc_eco,miss_throughput_ratio,1
crummock_cc_eco,period_ns,1.111
crummock_cc_eco,power_mw,51.3413
crummock_cc_eco,setup_slack_ns,0.073946
crummock_cc_eco,synth_cells,49864
crummock_cc_eco,timed_endpoints,54085
crummock_cc_eco,wire_length_um,576524
