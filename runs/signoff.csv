name,figure,value
bagual_cpe,bench_latency_cycles,73
bagual_cpe,bench_symbols_per_cycle,32
bagual_cpe,bench_virus_end_ns,81500.6
bagual_cpe,bench_virus_start_ns,1580.6
bagual_cpe,cell_area_um2,4029.77
bagual_cpe,core_area_um2,60932.7
bagual_cpe,die_area_um2,63103.2
bagual_cpe,excepted_endpoints,866
bagual_cpe,exceptions,22
bagual_cpe,hold_slack_ns,0.003993
bagual_cpe,max_delays_ns,0.888888
bagual_cpe,period_ns,0.888888
bagual_cpe,power_mw,153.075
bagual_cpe,setup_slack_ns,-0.001249
bagual_cpe,synth_cells,29297
bagual_cpe,timed_endpoints,14547
bagual_cpe,wire_length_um,232242
subcarrier_cpe,bench_latency_cycles,73
subcarrier_cpe,bench_steady_end_ns,1890
subcarrier_cpe,bench_steady_start_ns,74
subcarrier_cpe,bench_symbols_per_cycle,8
subcarrier_cpe,cell_area_um2,4562.33
subcarrier_cpe,core_area_um2,8641.74
subcarrier_cpe,die_area_um2,8894.03
subcarrier_cpe,excepted_endpoints,0
subcarrier_cpe,exceptions,3
subcarrier_cpe,hold_slack_ns,0.005368
subcarrier_cpe,period_ns,0.888888
subcarrier_cpe,power_mw,31.034
subcarrier_cpe,setup_slack_ns,-0.00163
subcarrier_cpe,synth_cells,35178
subcarrier_cpe,timed_endpoints,7905
subcarrier_cpe,wire_length_um,172446
