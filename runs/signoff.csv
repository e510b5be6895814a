name,figure,value
cft,bench_headers_per_kcycle,500
cft,bench_latency_cycles,9
cft,cell_area_um2,4591.8
cft,core_area_um2,24306
cft,die_area_um2,24998.6
cft,excepted_endpoints,14962
cft,exceptions,9
cft,hold_slack_ns,0.0048
cft,max_delays_ns,12.943
cft,period_ns,0.943
cft,power_mw,116.695
cft,setup_slack_ns,0.103803
cft,synth_cells,21382
cft,throughput_mhps,530.223
cft,timed_endpoints,39979
cft,wire_length_um,346168
cft_1200,bench_headers_per_kcycle,500
cft_1200,bench_latency_cycles,9
cft_1200,cell_area_um2,4615.55
cft_1200,core_area_um2,24306
cft_1200,die_area_um2,24998.6
cft_1200,excepted_endpoints,14960
cft_1200,exceptions,9
cft_1200,hold_slack_ns,0.007143
cft_1200,max_delays_ns,12.833
cft_1200,period_ns,0.833
cft_1200,power_mw,131.84
cft_1200,setup_slack_ns,0.056837
cft_1200,synth_cells,21495
cft_1200,throughput_mhps,600.24
cft_1200,timed_endpoints,39974
cft_1200,wire_length_um,334747
cft_1200_compact,bench_headers_per_kcycle,500
cft_1200_compact,bench_latency_cycles,9
cft_1200_compact,cell_area_um2,4630.86
cft_1200_compact,core_area_um2,21790.2
cft_1200_compact,die_area_um2,22446.2
cft_1200_compact,excepted_endpoints,14984
cft_1200_compact,exceptions,9
cft_1200_compact,hold_slack_ns,0.006373
cft_1200_compact,max_delays_ns,12.833
cft_1200_compact,period_ns,0.833
cft_1200_compact,power_mw,132.376
cft_1200_compact,setup_slack_ns,0.049575
cft_1200_compact,synth_cells,21696
cft_1200_compact,throughput_mhps,600.24
cft_1200_compact,timed_endpoints,40030
cft_1200_compact,wire_length_um,320785
cft_1200_eco1,bench_headers_per_kcycle,500
cft_1200_eco1,bench_latency_cycles,9
cft_1200_eco1,cell_area_um2,4655.12
cft_1200_eco1,core_area_um2,24306
cft_1200_eco1,die_area_um2,24998.6
cft_1200_eco1,excepted_endpoints,14960
cft_1200_eco1,exceptions,9
cft_1200_eco1,hold_slack_ns,0.006861
cft_1200_eco1,max_delays_ns,12.833
cft_1200_eco1,period_ns,0.833
cft_1200_eco1,power_mw,132.306
cft_1200_eco1,setup_slack_ns,0.054309
cft_1200_eco1,synth_cells,21524
cft_1200_eco1,throughput_mhps,600.24
cft_1200_eco1,timed_endpoints,39974
cft_1200_eco1,wire_length_um,334052
cft_1200_spare,bench_headers_per_kcycle,500
cft_1200_spare,bench_latency_cycles,9
cft_1200_spare,cell_area_um2,4655.12
cft_1200_spare,core_area_um2,24306
cft_1200_spare,die_area_um2,24998.6
cft_1200_spare,excepted_endpoints,14960
cft_1200_spare,exceptions,9
cft_1200_spare,hold_slack_ns,0.006861
cft_1200_spare,max_delays_ns,12.833
cft_1200_spare,period_ns,0.833
cft_1200_spare,power_mw,132.154
cft_1200_spare,setup_slack_ns,0.054308
cft_1200_spare,synth_cells,21495
cft_1200_spare,throughput_mhps,600.24
cft_1200_spare,timed_endpoints,39974
cft_1200_spare,wire_length_um,333965
cft_eco1,bench_headers_per_kcycle,500
cft_eco1,bench_latency_cycles,9
cft_eco1,cell_area_um2,4591.99
cft_eco1,core_area_um2,24306
cft_eco1,die_area_um2,24998.6
cft_eco1,excepted_endpoints,14962
cft_eco1,exceptions,9
cft_eco1,hold_slack_ns,0.0048
cft_eco1,max_delays_ns,12.943
cft_eco1,period_ns,0.943
cft_eco1,power_mw,116.695
cft_eco1,setup_slack_ns,0.103811
cft_eco1,synth_cells,21351
cft_eco1,throughput_mhps,530.223
cft_eco1,timed_endpoints,39979
cft_eco1,wire_length_um,346213
