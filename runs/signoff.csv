name,figure,value
chehalis_gzc-eco,bench_hits_per_kcycle,2000
chehalis_gzc-eco,bench_turnaround_first_cycles,18
chehalis_gzc-eco,bench_turnaround_last_cycles,266
chehalis_gzc-eco,cell_area_um2,1.27865e+06
chehalis_gzc-eco,core_area_um2,2.71725e+06
chehalis_gzc-eco,die_area_um2,2.78923e+06
chehalis_gzc-eco,die_aspect,1.24483
chehalis_gzc-eco,excepted_endpoints,6060
chehalis_gzc-eco,exceptions,10
chehalis_gzc-eco,hold_slack_ns,0.030889
chehalis_gzc-eco,max_delays_ns,7.352
chehalis_gzc-eco,period_ns,7.352
chehalis_gzc-eco,power_mw,66.6613
chehalis_gzc-eco,setup_slack_ns,0.206543
chehalis_gzc-eco,synth_cells,58326
chehalis_gzc-eco,timed_endpoints,49498
chehalis_gzc-eco,wire_length_um,4.06417e+06
chehalis_gzc_lowpower,bench_hits_per_kcycle,2000
chehalis_gzc_lowpower,bench_turnaround_first_cycles,18
chehalis_gzc_lowpower,bench_turnaround_last_cycles,266
chehalis_gzc_lowpower,cell_area_um2,1.16968e+06
chehalis_gzc_lowpower,core_area_um2,2.71725e+06
chehalis_gzc_lowpower,die_area_um2,2.78923e+06
chehalis_gzc_lowpower,die_aspect,1.24483
chehalis_gzc_lowpower,excepted_endpoints,6144
chehalis_gzc_lowpower,exceptions,10
chehalis_gzc_lowpower,hold_slack_ns,0.040007
chehalis_gzc_lowpower,max_delays_ns,7.352
chehalis_gzc_lowpower,period_ns,7.352
chehalis_gzc_lowpower,power_mw,42.3339
chehalis_gzc_lowpower,setup_slack_ns,0.099794
chehalis_gzc_lowpower,synth_cells,58958
chehalis_gzc_lowpower,timed_endpoints,49815
chehalis_gzc_lowpower,wire_length_um,4.033e+06
chehalis_gzc_repair,bench_hits_per_kcycle,2000
chehalis_gzc_repair,bench_turnaround_first_cycles,18
chehalis_gzc_repair,bench_turnaround_last_cycles,266
chehalis_gzc_repair,cell_area_um2,1.28121e+06
chehalis_gzc_repair,core_area_um2,2.71725e+06
chehalis_gzc_repair,die_area_um2,2.78923e+06
chehalis_gzc_repair,die_aspect,1.24483
chehalis_gzc_repair,excepted_endpoints,6120
chehalis_gzc_repair,exceptions,10
chehalis_gzc_repair,hold_slack_ns,0.027533
chehalis_gzc_repair,max_delays_ns,7.352
chehalis_gzc_repair,period_ns,7.352
chehalis_gzc_repair,power_mw,66.3098
chehalis_gzc_repair,setup_slack_ns,0.031942
chehalis_gzc_repair,synth_cells,58496
chehalis_gzc_repair,timed_endpoints,49622
chehalis_gzc_repair,wire_length_um,4.12002e+06
chehalis_gzc_saturation,bench_hits_per_kcycle,2000
chehalis_gzc_saturation,bench_turnaround_first_cycles,18
chehalis_gzc_saturation,bench_turnaround_last_cycles,266
chehalis_gzc_saturation,cell_area_um2,1.28142e+06
chehalis_gzc_saturation,core_area_um2,2.71725e+06
chehalis_gzc_saturation,die_area_um2,2.78923e+06
chehalis_gzc_saturation,die_aspect,1.24483
chehalis_gzc_saturation,excepted_endpoints,6100
chehalis_gzc_saturation,exceptions,10
chehalis_gzc_saturation,hold_slack_ns,0.030538
chehalis_gzc_saturation,max_delays_ns,7.352
chehalis_gzc_saturation,period_ns,7.352
chehalis_gzc_saturation,power_mw,66.8354
chehalis_gzc_saturation,setup_slack_ns,0.207055
chehalis_gzc_saturation,synth_cells,58341
chehalis_gzc_saturation,timed_endpoints,49586
chehalis_gzc_saturation,wire_length_um,4.09329e+06
