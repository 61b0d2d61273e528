name,figure,value
nfa_cluster,bench_shared_records_per_kcycle,1000
nfa_cluster,bench_single_tile_records_per_kcycle,1000
nfa_cluster,bench_stalled_stream_bytes_per_kcycle,254
nfa_cluster,bench_stream_bytes_per_kcycle,2000
nfa_cluster,cell_area_um2,1846.13
nfa_cluster,core_area_um2,81517.4
nfa_cluster,die_area_um2,81517.4
nfa_cluster,excepted_endpoints,364
nfa_cluster,exceptions,14
nfa_cluster,hold_slack_ns,0.004795
nfa_cluster,max_delays_ns,1.25
nfa_cluster,period_ns,1.25
nfa_cluster,power_mw,110.999
nfa_cluster,setup_slack_ns,0.036842
nfa_cluster,synth_cells,9400
nfa_cluster,timed_endpoints,13018
nfa_cluster,wire_length_um,186572
nfa_tile,bench_shared_records_per_kcycle,1000
nfa_tile,bench_single_tile_records_per_kcycle,1000
nfa_tile,bench_stalled_stream_bytes_per_kcycle,254
nfa_tile,bench_stream_bytes_per_kcycle,2000
nfa_tile,cell_area_um2,3991.16
nfa_tile,core_area_um2,9301.34
nfa_tile,die_area_um2,9353.59
nfa_tile,excepted_endpoints,0
nfa_tile,exceptions,2
nfa_tile,hold_slack_ns,0.00368
nfa_tile,period_ns,1.25
nfa_tile,power_mw,13.5859
nfa_tile,setup_slack_ns,0.100029
nfa_tile,synth_cells,24203
nfa_tile,timed_endpoints,22760
nfa_tile,wire_length_um,182141
