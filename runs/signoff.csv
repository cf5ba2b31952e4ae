name,figure,value
gonzales_fsc,bench_cycles,17800
gonzales_fsc,bench_latency_cycles,20
gonzales_fsc,bench_samples_per_cycle,1
gonzales_fsc,cell_area_um2,9763.23
gonzales_fsc,core_area_um2,25985.5
gonzales_fsc,die_area_um2,26705.9
gonzales_fsc,excepted_endpoints,0
gonzales_fsc,exceptions,1
gonzales_fsc,hold_slack_ns,0.008336
gonzales_fsc,period_ns,0.889
gonzales_fsc,power_mw,50.4787
gonzales_fsc,setup_slack_ns,0.025573
gonzales_fsc,synth_cells,56305
gonzales_fsc,timed_endpoints,58175
gonzales_fsc,wire_length_um,277337
gonzales_fsc_1250,bench_cycles,17800
gonzales_fsc_1250,bench_latency_cycles,20
gonzales_fsc_1250,bench_samples_per_cycle,1
gonzales_fsc_1250,cell_area_um2,9938.11
gonzales_fsc_1250,core_area_um2,25985.5
gonzales_fsc_1250,die_area_um2,26705.9
gonzales_fsc_1250,excepted_endpoints,0
gonzales_fsc_1250,exceptions,1
gonzales_fsc_1250,hold_slack_ns,0.006173
gonzales_fsc_1250,period_ns,0.8
gonzales_fsc_1250,power_mw,55.7866
gonzales_fsc_1250,setup_slack_ns,0.01535
gonzales_fsc_1250,synth_cells,58014
gonzales_fsc_1250,timed_endpoints,58175
gonzales_fsc_1250,wire_length_um,276197
