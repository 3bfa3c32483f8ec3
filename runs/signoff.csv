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
blois_mre_eco,bench_activity_end_ns,33070
blois_mre_eco,bench_activity_start_ns,370
blois_mre_eco,bench_cycles,30135
blois_mre_eco,bench_drain_cycles,807
blois_mre_eco,bench_px_per_kcycle,2000
blois_mre_eco,cell_area_um2,7822.87
blois_mre_eco,core_area_um2,20496.8
blois_mre_eco,die_area_um2,21129
blois_mre_eco,excepted_endpoints,1320
blois_mre_eco,exceptions,16
blois_mre_eco,hold_slack_ns,0.009143
blois_mre_eco,max_delays_ns,1.176
blois_mre_eco,period_ns,1.176
blois_mre_eco,power_mw,56.4821
blois_mre_eco,setup_slack_ns,0.008761
blois_mre_eco,synth_cells,51580
blois_mre_eco,timed_endpoints,29813
blois_mre_eco,wire_length_um,262333
