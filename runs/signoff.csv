name,figure,value
nene_rx,bench_cycles,3985
nene_rx,bench_line_cycles,120
nene_rx,bench_loop_latency_cycles,6
nene_rx,bench_standby_cycles,1256
nene_rx,bench_standby_end_ns,51403
nene_rx,bench_standby_start_ns,34762
nene_rx,bench_traffic_end_ns,46469
nene_rx,bench_traffic_start_ns,25721
nene_rx,cell_area_um2,151450
nene_rx,core_area_um2,6.9808e+06
nene_rx,die_area_um2,7.01441e+06
nene_rx,excepted_endpoints,0
nene_rx,exceptions,4
nene_rx,hold_slack_ns,0.093293
nene_rx,period_ns,13.333
nene_rx,power_mw,115.957
nene_rx,setup_slack_ns,1.52957
nene_rx,synth_cells,5863
nene_rx,timed_endpoints,14648
nene_rx,wire_length_um,2.02489e+06
nene_rx-eco,bench_cycles,3985
nene_rx-eco,bench_line_cycles,120
nene_rx-eco,bench_loop_latency_cycles,6
nene_rx-eco,bench_scan_phase_error_codes,1.6
nene_rx-eco,bench_standby_cycles,1256
nene_rx-eco,bench_standby_end_ns,51403
nene_rx-eco,bench_standby_start_ns,34762
nene_rx-eco,bench_traffic_end_ns,46469
nene_rx-eco,bench_traffic_start_ns,25721
nene_rx-eco,cell_area_um2,156117
nene_rx-eco,core_area_um2,6.9808e+06
nene_rx-eco,die_area_um2,7.01441e+06
nene_rx-eco,excepted_endpoints,0
nene_rx-eco,exceptions,4
nene_rx-eco,hold_slack_ns,0.090825
nene_rx-eco,period_ns,13.333
nene_rx-eco,power_mw,116.031
nene_rx-eco,setup_slack_ns,1.11477
nene_rx-eco,synth_cells,6086
nene_rx-eco,timed_endpoints,14900
nene_rx-eco,wire_length_um,2.15218e+06
rx_lane,bench_cycles,3985
rx_lane,bench_line_cycles,120
rx_lane,bench_loop_latency_cycles,6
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
