name,figure,value
auckland_tic,bench_latency_cycles,404
auckland_tic,bench_out_samples_per_cycle,2
auckland_tic,cell_area_um2,18829.2
auckland_tic,core_area_um2,42362.3
auckland_tic,die_area_um2,43478.6
auckland_tic,excepted_endpoints,1322
auckland_tic,exceptions,24
auckland_tic,hold_slack_ns,0.003736
auckland_tic,latency_spread_cycles,0
auckland_tic,max_delays_ns,1
auckland_tic,period_ns,1
auckland_tic,power_mw,107.237
auckland_tic,setup_slack_ns,0.091609
auckland_tic,synth_cells,126750
auckland_tic,timed_endpoints,63882
auckland_tic,wire_length_um,594605
auckland_tic-eco,bench_latency_cycles,404
auckland_tic-eco,bench_out_samples_per_cycle,2
auckland_tic-eco,cell_area_um2,18633.6
auckland_tic-eco,core_area_um2,42362.3
auckland_tic-eco,die_area_um2,43478.6
auckland_tic-eco,excepted_endpoints,1322
auckland_tic-eco,exceptions,24
auckland_tic-eco,hold_slack_ns,0.00566
auckland_tic-eco,latency_spread_cycles,0
auckland_tic-eco,max_delays_ns,1
auckland_tic-eco,period_ns,1
auckland_tic-eco,power_mw,106.292
auckland_tic-eco,setup_slack_ns,0.013543
auckland_tic-eco,synth_cells,126438
auckland_tic-eco,timed_endpoints,63812
auckland_tic-eco,wire_length_um,594675
auckland_tic_1100,bench_latency_cycles,404
auckland_tic_1100,bench_out_samples_per_cycle,2
auckland_tic_1100,cell_area_um2,18829.2
auckland_tic_1100,core_area_um2,42362.3
auckland_tic_1100,die_area_um2,43478.6
auckland_tic_1100,excepted_endpoints,1322
auckland_tic_1100,exceptions,24
auckland_tic_1100,hold_slack_ns,0.003736
auckland_tic_1100,latency_spread_cycles,0
auckland_tic_1100,max_delays_ns,0.909
auckland_tic_1100,period_ns,0.909
auckland_tic_1100,power_mw,116.177
auckland_tic_1100,setup_slack_ns,0.00061
auckland_tic_1100,synth_cells,126750
auckland_tic_1100,timed_endpoints,63882
auckland_tic_1100,wire_length_um,594605
