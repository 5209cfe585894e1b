name,figure,value
plog,bench_cycles,9873
plog,bench_drain_cycles_per_group,5
plog,bench_mbist_cycles,1285
plog,bench_open_store_cycles,2
plog,bench_release_latency_max,8
plog,bench_store_cycles,1
plog,cell_area_um2,8395.66
plog,core_area_um2,294790
plog,die_area_um2,297502
plog,excepted_endpoints,2232
plog,exceptions,14
plog,hold_slack_ns,0.00643
plog,max_delays_ns,0.74
plog,period_ns,0.74
plog,power_mw,395.281
plog,setup_slack_ns,0.002534
plog,synth_cells,38516
plog,timed_endpoints,89287
plog,wire_length_um,1.08593e+06
plog_slice,bench_cycles,9873
plog_slice,bench_drain_cycles_per_group,5
plog_slice,bench_mbist_cycles,1285
plog_slice,bench_open_store_cycles,2
plog_slice,bench_release_latency_max,8
plog_slice,bench_store_cycles,1
plog_slice,cell_area_um2,18780.3
plog_slice,core_area_um2,50462.8
plog_slice,die_area_um2,51437.9
plog_slice,excepted_endpoints,0
plog_slice,exceptions,6
plog_slice,hold_slack_ns,0.010264
plog_slice,period_ns,0.74
plog_slice,power_mw,91.1056
plog_slice,setup_slack_ns,0.004631
plog_slice,synth_cells,101192
plog_slice,timed_endpoints,174923
plog_slice,wire_length_um,1.23268e+06
