name,figure,value
gonzales_fsc,bench_cycles,17800
gonzales_fsc,bench_latency_cycles,20
gonzales_fsc,bench_samples_per_cycle,1
gonzales_fsc,cell_area_um2,9662.11
gonzales_fsc,core_area_um2,25985.5
gonzales_fsc,die_area_um2,26705.9
gonzales_fsc,excepted_endpoints,0
gonzales_fsc,exceptions,2
gonzales_fsc,hold_slack_ns,0.008701
gonzales_fsc,period_ns,0.889
gonzales_fsc,power_mw,57.0382
gonzales_fsc,setup_slack_ns,0.030889
gonzales_fsc,synth_cells,56181
gonzales_fsc,timed_endpoints,46516
gonzales_fsc,wire_length_um,270911
