name,figure,value
ntn_sync_engine-a,bench_lanes,4
ntn_sync_engine-a,bench_sample_latency_cycles,6
ntn_sync_engine-a,bench_search_cycles,16752
ntn_sync_engine-a,cell_area_um2,1.2227e+06
ntn_sync_engine-a,core_area_um2,4.63219e+06
ntn_sync_engine-a,die_area_um2,4.69154e+06
ntn_sync_engine-a,excepted_endpoints,3329
ntn_sync_engine-a,exceptions,19
ntn_sync_engine-a,hold_slack_ns,0.045946
ntn_sync_engine-a,max_delays_ns,8.14
ntn_sync_engine-a,period_ns,8.14
ntn_sync_engine-a,power_mw,41.8939
ntn_sync_engine-a,search_cycles_times_lanes,67008
ntn_sync_engine-a,setup_slack_ns,0.051621
ntn_sync_engine-a,synth_cells,62070
ntn_sync_engine-a,timed_endpoints,55988
ntn_sync_engine-a,wire_length_um,3.85792e+06
ntn_sync_engine-b,bench_lanes,4
ntn_sync_engine-b,bench_sample_latency_cycles,6
ntn_sync_engine-b,bench_search_cycles,16752
ntn_sync_engine-b,cell_area_um2,1.22496e+06
ntn_sync_engine-b,core_area_um2,4.1271e+06
ntn_sync_engine-b,die_area_um2,4.18195e+06
ntn_sync_engine-b,excepted_endpoints,3329
ntn_sync_engine-b,exceptions,19
ntn_sync_engine-b,hold_slack_ns,0.049626
ntn_sync_engine-b,max_delays_ns,8.14
ntn_sync_engine-b,period_ns,8.14
ntn_sync_engine-b,power_mw,43.892
ntn_sync_engine-b,search_cycles_times_lanes,67008
ntn_sync_engine-b,setup_slack_ns,0.027711
ntn_sync_engine-b,synth_cells,62070
ntn_sync_engine-b,timed_endpoints,55988
ntn_sync_engine-b,wire_length_um,4.14414e+06
