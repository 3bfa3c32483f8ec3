name,figure,value
blois_mre,bench_activity_end_ns,33010
blois_mre,bench_activity_start_ns,310
blois_mre,bench_cycles,30084
blois_mre,bench_drain_cycles,807
blois_mre,bench_px_per_kcycle,2000
blois_mre,cell_area_um2,7822.87
blois_mre,core_area_um2,20496.8
blois_mre,die_area_um2,21129
blois_mre,excepted_endpoints,1316
blois_mre,exceptions,16
blois_mre,hold_slack_ns,0.007075
blois_mre,max_delays_ns,1.176
blois_mre,period_ns,1.176
blois_mre,power_mw,56.5143
blois_mre,setup_slack_ns,0.008907
blois_mre,synth_cells,51493
blois_mre,timed_endpoints,29807
blois_mre,wire_length_um,261381
