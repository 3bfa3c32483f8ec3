name,figure,value
blois_mre,bench_activity_end_ns,33070
blois_mre,bench_activity_start_ns,370
blois_mre,bench_cycles,30135
blois_mre,bench_drain_cycles,807
blois_mre,bench_px_per_kcycle,2000
blois_mre,cell_area_um2,7581.83
blois_mre,core_area_um2,20496.8
blois_mre,die_area_um2,21129
blois_mre,excepted_endpoints,1320
blois_mre,exceptions,16
blois_mre,hold_slack_ns,0.00812
blois_mre,max_delays_ns,1.176
blois_mre,period_ns,1.176
blois_mre,power_mw,44.8505
blois_mre,setup_slack_ns,0.01886
blois_mre,synth_cells,51531
blois_mre,timed_endpoints,28935
blois_mre,wire_length_um,262222
