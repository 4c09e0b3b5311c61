name,figure,value
fdb_slice,bench_config_reads_answered,82
fdb_slice,bench_cycles,5425
fdb_slice,bench_hotspot_slowest_client_responses_per_500_cycles,17
fdb_slice,bench_idle_local_latency_cycles,8
fdb_slice,bench_idle_remote_latency_cycles,33
fdb_slice,bench_requests_per_kcycle,2197
fdb_slice,bench_slowest_client_requests_per_kcycle,251
fdb_slice,cell_area_um2,4460.36
fdb_slice,core_area_um2,20793.2
fdb_slice,die_area_um2,20793.2
fdb_slice,excepted_endpoints,0
fdb_slice,exceptions,2
fdb_slice,hold_slack_ns,0.009897
fdb_slice,period_ns,0.941
fdb_slice,power_mw,32.0912
fdb_slice,setup_slack_ns,0.008021
fdb_slice,synth_cells,23874
fdb_slice,timed_endpoints,26972
fdb_slice,wire_length_um,251270
fdb_top,bench_config_reads_answered,82
fdb_top,bench_cycles,5425
fdb_top,bench_hotspot_slowest_client_responses_per_500_cycles,17
fdb_top,bench_idle_local_latency_cycles,8
fdb_top,bench_idle_remote_latency_cycles,33
fdb_top,bench_requests_per_kcycle,2197
fdb_top,bench_slowest_client_requests_per_kcycle,251
fdb_top,cell_area_um2,3685.85
fdb_top,core_area_um2,213689
fdb_top,die_area_um2,213821
fdb_top,excepted_endpoints,0
fdb_top,exceptions,2
fdb_top,hold_slack_ns,0.007103
fdb_top,period_ns,0.941
fdb_top,power_mw,274.73
fdb_top,setup_slack_ns,0.00512
fdb_top,synth_cells,14531
fdb_top,timed_endpoints,22238
fdb_top,wire_length_um,571635
