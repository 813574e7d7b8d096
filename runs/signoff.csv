name,figure,value
ntn_sync_engine-a,bench_lanes,4
ntn_sync_engine-a,bench_sample_latency_cycles,6
ntn_sync_engine-a,bench_search_cycles,16752
ntn_sync_engine-a,cell_area_um2,1.21149e+06
ntn_sync_engine-a,core_area_um2,4.63219e+06
ntn_sync_engine-a,die_area_um2,4.69154e+06
ntn_sync_engine-a,excepted_endpoints,3329
ntn_sync_engine-a,exceptions,19
ntn_sync_engine-a,hold_slack_ns,-0.0889
ntn_sync_engine-a,max_delays_ns,8.14
ntn_sync_engine-a,period_ns,8.14
ntn_sync_engine-a,power_mw,41.8462
ntn_sync_engine-a,search_cycles_times_lanes,67008
ntn_sync_engine-a,setup_slack_ns,-1.47825
ntn_sync_engine-a,synth_cells,61916
ntn_sync_engine-a,timed_endpoints,56126
ntn_sync_engine-a,wire_length_um,3.7876e+06
ntn_sync_engine-b,bench_lanes,4
ntn_sync_engine-b,bench_sample_latency_cycles,6
ntn_sync_engine-b,bench_search_cycles,16752
ntn_sync_engine-b,cell_area_um2,1.21214e+06
ntn_sync_engine-b,core_area_um2,4.28596e+06
ntn_sync_engine-b,die_area_um2,4.34222e+06
ntn_sync_engine-b,excepted_endpoints,3329
ntn_sync_engine-b,exceptions,19
ntn_sync_engine-b,hold_slack_ns,0.00354
ntn_sync_engine-b,max_delays_ns,8.14
ntn_sync_engine-b,period_ns,8.14
ntn_sync_engine-b,power_mw,42.2157
ntn_sync_engine-b,search_cycles_times_lanes,67008
ntn_sync_engine-b,setup_slack_ns,-0.465238
ntn_sync_engine-b,synth_cells,61916
ntn_sync_engine-b,timed_endpoints,56126
ntn_sync_engine-b,wire_length_um,3.77929e+06
