name,figure,value
cherbourg_vo,bench_busy_end_ns,989331
cherbourg_vo,bench_busy_start_ns,5542.61
cherbourg_vo,bench_frame_cycles,41977
cherbourg_vo,bench_idle_end_ns,1.00665e+06
cherbourg_vo,bench_idle_start_ns,989464
cherbourg_vo,bench_window_wait_cycles,1092
cherbourg_vo,cell_area_um2,2.09172e+06
cherbourg_vo,core_area_um2,3.76316e+06
cherbourg_vo,die_area_um2,3.84943e+06
cherbourg_vo,excepted_endpoints,1790
cherbourg_vo,exceptions,25
cherbourg_vo,hold_slack_ns,0.100403
cherbourg_vo,max_delays_ns,79.7569
cherbourg_vo,period_ns,7.8125
cherbourg_vo,power_mw,58.9523
cherbourg_vo,setup_slack_ns,0.026264
cherbourg_vo,synth_cells,107217
cherbourg_vo,timed_endpoints,123391
cherbourg_vo,wire_length_um,5.90241e+06
cherbourg_vo_eco,bench_busy_end_ns,989300
cherbourg_vo_eco,bench_busy_start_ns,5511.37
cherbourg_vo_eco,bench_frame_cycles,41977
cherbourg_vo_eco,bench_idle_end_ns,1.00662e+06
cherbourg_vo_eco,bench_idle_start_ns,989433
cherbourg_vo_eco,bench_window_wait_cycles,1092
cherbourg_vo_eco,cell_area_um2,2.07492e+06
cherbourg_vo_eco,core_area_um2,4.18225e+06
cherbourg_vo_eco,die_area_um2,4.27316e+06
cherbourg_vo_eco,excepted_endpoints,1142
cherbourg_vo_eco,exceptions,28
cherbourg_vo_eco,hold_slack_ns,0.109177
cherbourg_vo_eco,max_delays_ns,72.8125
cherbourg_vo_eco,period_ns,7.8125
cherbourg_vo_eco,power_mw,60.1914
cherbourg_vo_eco,setup_slack_ns,0.079758
cherbourg_vo_eco,synth_cells,105649
cherbourg_vo_eco,timed_endpoints,70017
cherbourg_vo_eco,wire_length_um,6.39879e+06
