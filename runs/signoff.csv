name,figure,value
gonzales_fsc,bench_cycles,17800
gonzales_fsc,bench_latency_cycles,20
gonzales_fsc,bench_samples_per_cycle,1
gonzales_fsc,cell_area_um2,9823.38
gonzales_fsc,core_area_um2,25985.5
gonzales_fsc,die_area_um2,26705.9
gonzales_fsc,excepted_endpoints,0
gonzales_fsc,exceptions,1
gonzales_fsc,hold_slack_ns,0.006905
gonzales_fsc,period_ns,0.889
gonzales_fsc,power_mw,50.9353
gonzales_fsc,setup_slack_ns,0.011716
gonzales_fsc,synth_cells,56645
gonzales_fsc,timed_endpoints,58246
gonzales_fsc,wire_length_um,279957
gonzales_fsc_1250,bench_cycles,17800
gonzales_fsc_1250,bench_latency_cycles,20
gonzales_fsc_1250,bench_samples_per_cycle,1
gonzales_fsc_1250,cell_area_um2,10021.7
gonzales_fsc_1250,core_area_um2,25985.5
gonzales_fsc_1250,die_area_um2,26705.9
gonzales_fsc_1250,excepted_endpoints,0
gonzales_fsc_1250,exceptions,1
gonzales_fsc_1250,hold_slack_ns,0.008055
gonzales_fsc_1250,period_ns,0.8
gonzales_fsc_1250,power_mw,56.5662
gonzales_fsc_1250,setup_slack_ns,0.014873
gonzales_fsc_1250,synth_cells,58190
gonzales_fsc_1250,timed_endpoints,58246
gonzales_fsc_1250,wire_length_um,280886
gonzales_fsc_compact,bench_cycles,17800
gonzales_fsc_compact,bench_latency_cycles,20
gonzales_fsc_compact,bench_samples_per_cycle,1
gonzales_fsc_compact,cell_area_um2,9800.3
gonzales_fsc_compact,core_area_um2,21969.8
gonzales_fsc_compact,die_area_um2,22632.6
gonzales_fsc_compact,excepted_endpoints,0
gonzales_fsc_compact,exceptions,1
gonzales_fsc_compact,hold_slack_ns,0.008591
gonzales_fsc_compact,period_ns,0.889
gonzales_fsc_compact,power_mw,50.5474
gonzales_fsc_compact,setup_slack_ns,0.023939
gonzales_fsc_compact,synth_cells,56645
gonzales_fsc_compact,timed_endpoints,58246
gonzales_fsc_compact,wire_length_um,257330
gonzales_fsc_deep,bench_cycles,17800
gonzales_fsc_deep,bench_delay_reach_samples,1000
gonzales_fsc_deep,bench_latency_cycles,20
gonzales_fsc_deep,bench_samples_per_cycle,1
gonzales_fsc_deep,cell_area_um2,10679.5
gonzales_fsc_deep,core_area_um2,25985.5
gonzales_fsc_deep,die_area_um2,26705.9
gonzales_fsc_deep,excepted_endpoints,0
gonzales_fsc_deep,exceptions,1
gonzales_fsc_deep,hold_slack_ns,0.007157
gonzales_fsc_deep,period_ns,0.889
gonzales_fsc_deep,power_mw,44.4853
gonzales_fsc_deep,setup_slack_ns,0.026476
gonzales_fsc_deep,synth_cells,61816
gonzales_fsc_deep,timed_endpoints,62362
gonzales_fsc_deep,wire_length_um,299834
