name,figure,value
dpd,bench_blank_cycles,2
dpd,bench_guard_cycles,1
dpd,bench_latency_cycles,15
dpd,bench_samples_per_cycle,1
dpd,cell_area_um2,4450.82
dpd,core_area_um2,13548.9
dpd,die_area_um2,14066.8
dpd,excepted_endpoints,11462
dpd,exceptions,5
dpd,hold_slack_ns,0.009687
dpd,max_delays_ns,0.889
dpd,period_ns,0.889
dpd,power_mw,44.4193
dpd,setup_slack_ns,0.104731
dpd,synth_cells,22834
dpd,timed_endpoints,28887
dpd,wire_length_um,191218
dpd_1228,bench_blank_cycles,2
dpd_1228,bench_guard_cycles,1
dpd_1228,bench_latency_cycles,15
dpd_1228,bench_samples_per_cycle,1
dpd_1228,cell_area_um2,4450.82
dpd_1228,core_area_um2,13548.9
dpd_1228,die_area_um2,14066.8
dpd_1228,excepted_endpoints,11462
dpd_1228,exceptions,5
dpd_1228,hold_slack_ns,0.009687
dpd_1228,max_delays_ns,0.8138
dpd_1228,period_ns,0.8138
dpd_1228,power_mw,48.6315
dpd_1228,setup_slack_ns,0.029531
dpd_1228,synth_cells,22834
dpd_1228,timed_endpoints,28887
dpd_1228,wire_length_um,191218
dpd_eco1,bench_blank_cycles,2
dpd_eco1,bench_guard_cycles,1
dpd_eco1,bench_latency_cycles,15
dpd_eco1,bench_samples_per_cycle,1
dpd_eco1,cell_area_um2,4423.21
dpd_eco1,core_area_um2,13548.9
dpd_eco1,die_area_um2,14066.8
dpd_eco1,excepted_endpoints,11462
dpd_eco1,exceptions,5
dpd_eco1,hold_slack_ns,0.009953
dpd_eco1,max_delays_ns,0.889
dpd_eco1,period_ns,0.889
dpd_eco1,power_mw,44.308
dpd_eco1,setup_slack_ns,0.028486
dpd_eco1,synth_cells,22703
dpd_eco1,timed_endpoints,28887
dpd_eco1,wire_length_um,191235
