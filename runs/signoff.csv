name,figure,value
blois_mre,bench_activity_end_ns,33010
blois_mre,bench_activity_start_ns,310
blois_mre,bench_cycles,30084
blois_mre,bench_drain_cycles,807
blois_mre,bench_px_per_kcycle,2000
blois_mre,cell_area_um2,7847.28
blois_mre,core_area_um2,20575.4
blois_mre,die_area_um2,21208.5
blois_mre,excepted_endpoints,1316
blois_mre,exceptions,16
blois_mre,hold_slack_ns,0.00391
blois_mre,max_delays_ns,1.176
blois_mre,period_ns,1.176
blois_mre,power_mw,57.3114
blois_mre,setup_slack_ns,0.014768
blois_mre,synth_cells,51493
blois_mre,timed_endpoints,29807
blois_mre,wire_length_um,263780
