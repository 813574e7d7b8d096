name,figure,value
ntn_sync_engine-a,bench_lanes,4
ntn_sync_engine-a,bench_sample_latency_cycles,6
ntn_sync_engine-a,bench_search_cycles,16752
ntn_sync_engine-a,cell_area_um2,1.21149e+06
ntn_sync_engine-a,core_area_um2,4.63219e+06
ntn_sync_engine-a,die_area_um2,4.69154e+06
ntn_sync_engine-a,excepted_endpoints,3327
ntn_sync_engine-a,exceptions,17
ntn_sync_engine-a,hold_slack_ns,-0.156287
ntn_sync_engine-a,max_delays_ns,8.14
ntn_sync_engine-a,period_ns,8.14
ntn_sync_engine-a,power_mw,41.8462
ntn_sync_engine-a,search_cycles_times_lanes,67008
ntn_sync_engine-a,setup_slack_ns,-1.23985
ntn_sync_engine-a,synth_cells,61916
ntn_sync_engine-a,timed_endpoints,56126
ntn_sync_engine-a,wire_length_um,3.7876e+06
