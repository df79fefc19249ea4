name,figure,value
auckland_tic,bench_latency_cycles,404
auckland_tic,bench_out_samples_per_cycle,2
auckland_tic,cell_area_um2,18621.3
auckland_tic,core_area_um2,42362.3
auckland_tic,die_area_um2,43478.6
auckland_tic,excepted_endpoints,1314
auckland_tic,exceptions,24
auckland_tic,hold_slack_ns,0.005747
auckland_tic,latency_spread_cycles,0
auckland_tic,max_delays_ns,1
auckland_tic,period_ns,1
auckland_tic,power_mw,106.271
auckland_tic,setup_slack_ns,0.013546
auckland_tic,synth_cells,126822
auckland_tic,timed_endpoints,63770
auckland_tic,wire_length_um,591826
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
