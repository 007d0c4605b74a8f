name,figure,value
dpd,bench_blank_cycles,2
dpd,bench_latency_cycles,15
dpd,bench_samples_per_cycle,1
dpd,cell_area_um2,4423.21
dpd,core_area_um2,13548.9
dpd,die_area_um2,14066.8
dpd,excepted_endpoints,11460
dpd,exceptions,5
dpd,hold_slack_ns,0.009953
dpd,max_delays_ns,0.889
dpd,period_ns,0.889
dpd,power_mw,44.3078
dpd,setup_slack_ns,0.028486
dpd,synth_cells,22686
dpd,timed_endpoints,28882
dpd,wire_length_um,191193
