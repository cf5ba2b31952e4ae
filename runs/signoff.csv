name,figure,value
gonzales_fsc,bench_cycles,17800
gonzales_fsc,bench_latency_cycles,20
gonzales_fsc,bench_samples_per_cycle,1
gonzales_fsc,cell_area_um2,9639.96
gonzales_fsc,core_area_um2,25985.5
gonzales_fsc,die_area_um2,26705.9
gonzales_fsc,excepted_endpoints,0
gonzales_fsc,exceptions,1
gonzales_fsc,hold_slack_ns,0.007314
gonzales_fsc,period_ns,0.889
gonzales_fsc,power_mw,56.8119
gonzales_fsc,setup_slack_ns,0.029807
gonzales_fsc,synth_cells,56181
gonzales_fsc,timed_endpoints,58039
gonzales_fsc,wire_length_um,270811
