name,figure,value
jec_slice,bench_check_enables_per_lookup,4.384
jec_slice,bench_cycles,6362
jec_slice,bench_data_enables_per_lookup,8.769
jec_slice,bench_data_reads_per_lookup,8
jec_slice,bench_hit_latency_cycles,8
jec_slice,bench_idle_end_ns,1518.32
jec_slice,bench_idle_start_ns,447.321
jec_slice,bench_lookup_rate_pct,97.13
jec_slice,bench_miss_pct,10.95
jec_slice,bench_replay_wait_max_cycles,1740
jec_slice,bench_sparse_check_enables_per_lookup,1.036
jec_slice,bench_sparse_data_enables_per_lookup,2.072
jec_slice,bench_sparse_end_ns,2849.93
jec_slice,bench_sparse_start_ns,565.131
jec_slice,bench_sparse_tag_enables_per_lookup,4.181
jec_slice,bench_tag_enables_per_lookup,4.548
jec_slice,bench_tag_reads_per_lookup,4.438
jec_slice,bench_workload_end_ns,4442.86
jec_slice,bench_workload_start_ns,2300.86
jec_slice,cell_area_um2,5522.42
jec_slice,core_area_um2,27809.3
jec_slice,die_area_um2,28545.1
jec_slice,excepted_endpoints,0
jec_slice,exceptions,4
jec_slice,hold_slack_ns,0.00948
jec_slice,period_ns,0.714
jec_slice,power_mw,76.4711
jec_slice,setup_slack_ns,0.028347
jec_slice,synth_cells,23391
jec_slice,timed_endpoints,32598
jec_slice,wire_length_um,470278
jesolo_ec,bench_check_enables_per_lookup,4.384
jesolo_ec,bench_cycles,6362
jesolo_ec,bench_data_enables_per_lookup,8.769
jesolo_ec,bench_data_reads_per_lookup,8
jesolo_ec,bench_hit_latency_cycles,8
jesolo_ec,bench_idle_end_ns,1518.32
jesolo_ec,bench_idle_start_ns,447.321
jesolo_ec,bench_lookup_rate_pct,97.13
jesolo_ec,bench_miss_pct,10.95
jesolo_ec,bench_replay_wait_max_cycles,1740
jesolo_ec,bench_sparse_check_enables_per_lookup,1.036
jesolo_ec,bench_sparse_data_enables_per_lookup,2.072
jesolo_ec,bench_sparse_end_ns,2849.93
jesolo_ec,bench_sparse_start_ns,565.131
jesolo_ec,bench_sparse_tag_enables_per_lookup,4.181
jesolo_ec,bench_tag_enables_per_lookup,4.548
jesolo_ec,bench_tag_reads_per_lookup,4.438
jesolo_ec,bench_workload_end_ns,4442.86
jesolo_ec,bench_workload_start_ns,2300.86
jesolo_ec,cell_area_um2,28011.2
jesolo_ec,core_area_um2,81179.1
jesolo_ec,die_area_um2,339721
jesolo_ec,excepted_endpoints,0
jesolo_ec,exceptions,4
jesolo_ec,hold_slack_ns,-0.053857
jesolo_ec,period_ns,0.714
jesolo_ec,power_mw,681.829
jesolo_ec,setup_slack_ns,-0.42972
jesolo_ec,synth_cells,80241
jesolo_ec,timed_endpoints,138708
jesolo_ec,wire_length_um,4.69752e+06
