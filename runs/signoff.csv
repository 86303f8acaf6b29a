name,figure,value
nene_rx,bench_cycles,3985
nene_rx,bench_line_cycles,120
nene_rx,bench_loop_latency_cycles,6
nene_rx,bench_scan_phase_error_codes,1.6
nene_rx,bench_standby_cycles,1256
nene_rx,bench_standby_end_ns,51403
nene_rx,bench_standby_start_ns,34762
nene_rx,bench_traffic_end_ns,46469
nene_rx,bench_traffic_start_ns,25721
nene_rx,cell_area_um2,139625
nene_rx,core_area_um2,6.9808e+06
nene_rx,die_area_um2,7.01441e+06
nene_rx,excepted_endpoints,0
nene_rx,exceptions,4
nene_rx,hold_slack_ns,0.007018
nene_rx,period_ns,13.333
nene_rx,power_mw,110.852
nene_rx,setup_slack_ns,1.66024
nene_rx,synth_cells,6169
nene_rx,timed_endpoints,14314
nene_rx,top_power_mw,10.7453
nene_rx,wire_length_um,1.8346e+06
rx_lane,bench_cycles,3985
rx_lane,bench_line_cycles,120
rx_lane,bench_loop_latency_cycles,6
rx_lane,bench_scan_phase_error_codes,1.6
rx_lane,bench_standby_cycles,1256
rx_lane,bench_standby_end_ns,51403
rx_lane,bench_standby_start_ns,34762
rx_lane,bench_traffic_end_ns,46469
rx_lane,bench_traffic_start_ns,25721
rx_lane,cell_area_um2,120653
rx_lane,core_area_um2,837969
rx_lane,die_area_um2,847413
rx_lane,excepted_endpoints,0
rx_lane,exceptions,4
rx_lane,hold_slack_ns,0.090961
rx_lane,period_ns,13.333
rx_lane,power_mw,19.1513
rx_lane,setup_slack_ns,1.44261
rx_lane,synth_cells,9211
rx_lane,timed_endpoints,9752
rx_lane,wire_length_um,519717
