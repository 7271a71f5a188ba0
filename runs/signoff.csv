name,figure,value
bagual_cpe,bench_estimator_and_matcher_busy_fraction,0.756
bagual_cpe,bench_fft_busy_fraction,0.6191
bagual_cpe,bench_latency_cycles,73
bagual_cpe,bench_matcher_busy_fraction,0.1369
bagual_cpe,bench_sc0_derotator_operand_fraction,1
bagual_cpe,bench_sc0_lane_operand_fraction,1
bagual_cpe,bench_sc1_derotator_operand_fraction,1
bagual_cpe,bench_sc1_lane_operand_fraction,1
bagual_cpe,bench_sc2_derotator_operand_fraction,1
bagual_cpe,bench_sc2_lane_operand_fraction,1
bagual_cpe,bench_sc3_derotator_operand_fraction,1
bagual_cpe,bench_sc3_lane_operand_fraction,1
bagual_cpe,bench_symbols_per_cycle,32
bagual_cpe,bench_virus_end_ns,81750.2
bagual_cpe,bench_virus_start_ns,1580.6
bagual_cpe,cell_area_um2,4173.58
bagual_cpe,core_area_um2,60932.7
bagual_cpe,die_area_um2,63103.2
bagual_cpe,excepted_endpoints,866
bagual_cpe,exceptions,22
bagual_cpe,hold_slack_ns,0.005246
bagual_cpe,max_delays_ns,0.888888
bagual_cpe,period_ns,0.888888
bagual_cpe,power_mw,154.953
bagual_cpe,setup_slack_ns,0.015038
bagual_cpe,synth_cells,29667
bagual_cpe,timed_endpoints,14518
bagual_cpe,wire_length_um,236499
bagual_cpe_eco1,bench_estimator_and_matcher_busy_fraction,0.756
bagual_cpe_eco1,bench_fft_busy_fraction,0.6191
bagual_cpe_eco1,bench_latency_cycles,73
bagual_cpe_eco1,bench_matcher_busy_fraction,0.1369
bagual_cpe_eco1,bench_sc0_derotator_operand_fraction,1
bagual_cpe_eco1,bench_sc0_lane_operand_fraction,1
bagual_cpe_eco1,bench_sc1_derotator_operand_fraction,1
bagual_cpe_eco1,bench_sc1_lane_operand_fraction,1
bagual_cpe_eco1,bench_sc2_derotator_operand_fraction,1
bagual_cpe_eco1,bench_sc2_lane_operand_fraction,1
bagual_cpe_eco1,bench_sc3_derotator_operand_fraction,1
bagual_cpe_eco1,bench_sc3_lane_operand_fraction,1
bagual_cpe_eco1,bench_symbols_per_cycle,32
bagual_cpe_eco1,bench_virus_end_ns,81750.2
bagual_cpe_eco1,bench_virus_start_ns,1580.6
bagual_cpe_eco1,cell_area_um2,4229.86
bagual_cpe_eco1,core_area_um2,60932.7
bagual_cpe_eco1,die_area_um2,63103.2
bagual_cpe_eco1,excepted_endpoints,881
bagual_cpe_eco1,exceptions,22
bagual_cpe_eco1,hold_slack_ns,0.005152
bagual_cpe_eco1,max_delays_ns,0.888888
bagual_cpe_eco1,period_ns,0.888888
bagual_cpe_eco1,power_mw,154.981
bagual_cpe_eco1,setup_slack_ns,0.011999
bagual_cpe_eco1,synth_cells,29562
bagual_cpe_eco1,timed_endpoints,14563
bagual_cpe_eco1,wire_length_um,242718
subcarrier_cpe,bench_latency_cycles,73
subcarrier_cpe,bench_steady_end_ns,1890
subcarrier_cpe,bench_steady_start_ns,74
subcarrier_cpe,bench_symbols_per_cycle,8
subcarrier_cpe,bench_virus_end_ns,1826.2
subcarrier_cpe,bench_virus_start_ns,73.3
subcarrier_cpe,cell_area_um2,4649.85
subcarrier_cpe,core_area_um2,8641.74
subcarrier_cpe,die_area_um2,8894.03
subcarrier_cpe,excepted_endpoints,0
subcarrier_cpe,exceptions,3
subcarrier_cpe,hold_slack_ns,0.005445
subcarrier_cpe,period_ns,0.888888
subcarrier_cpe,power_mw,31.4821
subcarrier_cpe,setup_slack_ns,0.012487
subcarrier_cpe,synth_cells,35726
subcarrier_cpe,timed_endpoints,8337
subcarrier_cpe,wire_length_um,172895
subcarrier_cpe_1200,bench_latency_cycles,73
subcarrier_cpe_1200,bench_steady_end_ns,1775
subcarrier_cpe_1200,bench_steady_start_ns,69
subcarrier_cpe_1200,bench_symbols_per_cycle,8
subcarrier_cpe_1200,bench_virus_end_ns,1715.1
subcarrier_cpe_1200,bench_virus_start_ns,68.8
subcarrier_cpe_1200,cell_area_um2,4689.42
subcarrier_cpe_1200,core_area_um2,8641.74
subcarrier_cpe_1200,die_area_um2,8894.03
subcarrier_cpe_1200,excepted_endpoints,0
subcarrier_cpe_1200,exceptions,3
subcarrier_cpe_1200,hold_slack_ns,0.005478
subcarrier_cpe_1200,period_ns,0.8333
subcarrier_cpe_1200,power_mw,33.6408
subcarrier_cpe_1200,setup_slack_ns,0.005986
subcarrier_cpe_1200,synth_cells,35726
subcarrier_cpe_1200,timed_endpoints,8337
subcarrier_cpe_1200,wire_length_um,175380
