name,figure,value
berm_sec,bench_activity_end_ns,173760
berm_sec,bench_activity_start_ns,92388
berm_sec,bench_frame_cycles,80
berm_sec,bench_idle_end_ns,83013
berm_sec,bench_idle_start_ns,49681
berm_sec,bench_latency_cycles,47
berm_sec,cell_area_um2,827147
berm_sec,core_area_um2,3.38445e+06
berm_sec,die_area_um2,3.46699e+06
berm_sec,excepted_endpoints,1948
berm_sec,exceptions,16
berm_sec,hold_slack_ns,0.074726
berm_sec,max_delays_ns,8.333
berm_sec,period_ns,8.333
berm_sec,power_mw,6.17042
berm_sec,setup_slack_ns,0.937769
berm_sec,synth_cells,37669
berm_sec,timed_endpoints,31566
berm_sec,wire_length_um,2.95905e+06
berm_sec_133,bench_activity_end_ns,154568
berm_sec_133,bench_activity_start_ns,81330
berm_sec_133,bench_frame_cycles,80
berm_sec_133,bench_idle_end_ns,74520
berm_sec_133,bench_idle_start_ns,44520
berm_sec_133,bench_latency_cycles,47
berm_sec_133,cell_area_um2,858140
berm_sec_133,core_area_um2,3.38445e+06
berm_sec_133,die_area_um2,3.46699e+06
berm_sec_133,excepted_endpoints,2136
berm_sec_133,exceptions,16
berm_sec_133,hold_slack_ns,0.082439
berm_sec_133,max_delays_ns,7.5
berm_sec_133,period_ns,7.5
berm_sec_133,power_mw,6.7454
berm_sec_133,setup_slack_ns,0.544641
berm_sec_133,synth_cells,38644
berm_sec_133,timed_endpoints,32134
berm_sec_133,wire_length_um,3.10746e+06
berm_sec_eco,bench_activity_end_ns,173760
berm_sec_eco,bench_activity_start_ns,92388
berm_sec_eco,bench_frame_cycles,80
berm_sec_eco,bench_idle_end_ns,83172
berm_sec_eco,bench_idle_start_ns,49840
berm_sec_eco,bench_latency_cycles,47
berm_sec_eco,cell_area_um2,829428
berm_sec_eco,core_area_um2,3.38445e+06
berm_sec_eco,die_area_um2,3.46699e+06
berm_sec_eco,excepted_endpoints,1982
berm_sec_eco,exceptions,16
berm_sec_eco,hold_slack_ns,0.095036
berm_sec_eco,max_delays_ns,8.333
berm_sec_eco,period_ns,8.333
berm_sec_eco,power_mw,6.17573
berm_sec_eco,setup_slack_ns,0.579973
berm_sec_eco,synth_cells,37688
berm_sec_eco,timed_endpoints,31670
berm_sec_eco,wire_length_um,2.99329e+06
berm_sec_metal,bench_activity_end_ns,173760
berm_sec_metal,bench_activity_start_ns,92388
berm_sec_metal,bench_frame_cycles,80
berm_sec_metal,bench_idle_end_ns,83172
berm_sec_metal,bench_idle_start_ns,49840
berm_sec_metal,bench_latency_cycles,47
berm_sec_metal,cell_area_um2,842315
berm_sec_metal,core_area_um2,3.38445e+06
berm_sec_metal,die_area_um2,3.46699e+06
berm_sec_metal,excepted_endpoints,1984
berm_sec_metal,exceptions,16
berm_sec_metal,hold_slack_ns,0.095044
berm_sec_metal,max_delays_ns,8.333
berm_sec_metal,period_ns,8.333
berm_sec_metal,power_mw,6.1791
berm_sec_metal,setup_slack_ns,0.579973
berm_sec_metal,synth_cells,37914
berm_sec_metal,timed_endpoints,31676
berm_sec_metal,wire_length_um,3.00253e+06
berm_sec_spare,bench_activity_end_ns,173760
berm_sec_spare,bench_activity_start_ns,92388
berm_sec_spare,bench_frame_cycles,80
berm_sec_spare,bench_idle_end_ns,83172
berm_sec_spare,bench_idle_start_ns,49840
berm_sec_spare,bench_latency_cycles,47
berm_sec_spare,cell_area_um2,842315
berm_sec_spare,core_area_um2,3.38445e+06
berm_sec_spare,die_area_um2,3.46699e+06
berm_sec_spare,excepted_endpoints,1982
berm_sec_spare,exceptions,16
berm_sec_spare,hold_slack_ns,0.095044
berm_sec_spare,max_delays_ns,8.333
berm_sec_spare,period_ns,8.333
berm_sec_spare,power_mw,6.17631
berm_sec_spare,setup_slack_ns,0.580062
berm_sec_spare,synth_cells,37688
berm_sec_spare,timed_endpoints,31670
berm_sec_spare,wire_length_um,3.00019e+06
