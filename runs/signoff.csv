name,figure,value
fdb_slice,bench_config_reads_answered,82
fdb_slice,bench_cycles,5425
fdb_slice,bench_hotspot_slowest_client_responses_per_500_cycles,17
fdb_slice,bench_idle_local_latency_cycles,8
fdb_slice,bench_idle_remote_latency_cycles,33
fdb_slice,bench_requests_per_kcycle,2197
fdb_slice,bench_slowest_client_requests_per_kcycle,251
fdb_slice,cell_area_um2,4486.46
fdb_slice,core_area_um2,20793.2
fdb_slice,die_area_um2,20793.2
fdb_slice,excepted_endpoints,0
fdb_slice,exceptions,1
fdb_slice,hold_slack_ns,0.007746
fdb_slice,period_ns,0.941
fdb_slice,power_mw,32.1182
fdb_slice,setup_slack_ns,0.008884
fdb_slice,synth_cells,23874
fdb_slice,timed_endpoints,33384
fdb_slice,wire_length_um,252125
fdb_top,bench_config_reads_answered,82
fdb_top,bench_cycles,5425
fdb_top,bench_hotspot_slowest_client_responses_per_500_cycles,17
fdb_top,bench_idle_local_latency_cycles,8
fdb_top,bench_idle_remote_latency_cycles,33
fdb_top,bench_requests_per_kcycle,2197
fdb_top,bench_slowest_client_requests_per_kcycle,251
fdb_top,cell_area_um2,3723.15
fdb_top,core_area_um2,213689
fdb_top,die_area_um2,213821
fdb_top,excepted_endpoints,0
fdb_top,exceptions,1
fdb_top,hold_slack_ns,0.007192
fdb_top,period_ns,0.941
fdb_top,power_mw,275.165
fdb_top,setup_slack_ns,0.004103
fdb_top,synth_cells,14531
fdb_top,timed_endpoints,26769
fdb_top,wire_length_um,590512
fdb_top_eco,bench_config_reads_answered,82
fdb_top_eco,bench_cycles,5425
fdb_top_eco,bench_hotspot_slowest_client_responses_per_500_cycles,17
fdb_top_eco,bench_idle_local_latency_cycles,8
fdb_top_eco,bench_idle_remote_latency_cycles,33
fdb_top_eco,bench_requests_per_kcycle,2197
fdb_top_eco,bench_slowest_client_requests_per_kcycle,251
fdb_top_eco,cell_area_um2,3723.15
fdb_top_eco,core_area_um2,213689
fdb_top_eco,die_area_um2,213821
fdb_top_eco,excepted_endpoints,0
fdb_top_eco,exceptions,1
fdb_top_eco,hold_slack_ns,0.007192
fdb_top_eco,period_ns,0.941
fdb_top_eco,power_mw,275.165
fdb_top_eco,setup_slack_ns,0.004103
fdb_top_eco,synth_cells,14594
fdb_top_eco,timed_endpoints,26769
fdb_top_eco,wire_length_um,590548
