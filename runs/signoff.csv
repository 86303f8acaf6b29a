name,figure,value
nene_rx,bench_cycles,3843
nene_rx,bench_line_cycles,120
nene_rx,bench_loop_latency_cycles,6
nene_rx,bench_scan_phase_error_codes,1.45
nene_rx,bench_standby_cycles,1256
nene_rx,bench_standby_end_ns,39881
nene_rx,bench_standby_start_ns,26013
nene_rx,bench_traffic_end_ns,38725
nene_rx,bench_traffic_start_ns,21435
nene_rx,cell_area_um2,147197
nene_rx,core_area_um2,6.9808e+06
nene_rx,die_area_um2,7.01441e+06
nene_rx,excepted_endpoints,0
nene_rx,exceptions,4
nene_rx,grade_cell_area_um2,147197
nene_rx,hold_slack_ns,0.101855
nene_rx,period_ns,11.111
nene_rx,power_mw,127.967
nene_rx,setup_slack_ns,0.778286
nene_rx,synth_cells,6234
nene_rx,timed_endpoints,14438
nene_rx,top_power_mw,12.4841
nene_rx,wire_length_um,1.94258e+06
nene_rx-eco,bench_cycles,3985
nene_rx-eco,bench_line_cycles,120
nene_rx-eco,bench_loop_latency_cycles,6
nene_rx-eco,bench_scan_phase_error_codes,1.6
nene_rx-eco,bench_standby_cycles,1256
nene_rx-eco,bench_standby_end_ns,42837
nene_rx-eco,bench_standby_start_ns,28969
nene_rx-eco,bench_traffic_end_ns,38725
nene_rx-eco,bench_traffic_start_ns,21435
nene_rx-eco,cell_area_um2,145946
nene_rx-eco,core_area_um2,6.9808e+06
nene_rx-eco,die_area_um2,7.01441e+06
nene_rx-eco,excepted_endpoints,0
nene_rx-eco,exceptions,4
nene_rx-eco,grade_cell_area_um2,145946
nene_rx-eco,hold_slack_ns,0.084429
nene_rx-eco,period_ns,11.111
nene_rx-eco,power_mw,129.941
nene_rx-eco,setup_slack_ns,1.19991
nene_rx-eco,synth_cells,6203
nene_rx-eco,timed_endpoints,14362
nene_rx-eco,top_power_mw,13.4309
nene_rx-eco,wire_length_um,1.82576e+06
nene_rx_c8,bench_cycles,3843
nene_rx_c8,bench_line_cycles,120
nene_rx_c8,bench_loop_latency_cycles,6
nene_rx_c8,bench_scan_phase_error_codes,1.55
nene_rx_c8,bench_standby_cycles,1256
nene_rx_c8,bench_standby_end_ns,39881
nene_rx_c8,bench_standby_start_ns,26013
nene_rx_c8,bench_traffic_end_ns,38725
nene_rx_c8,bench_traffic_start_ns,21435
nene_rx_c8,cell_area_um2,139195
nene_rx_c8,core_area_um2,5.46874e+06
nene_rx_c8,die_area_um2,5.49775e+06
nene_rx_c8,excepted_endpoints,0
nene_rx_c8,exceptions,4
nene_rx_c8,hold_slack_ns,0.100692
nene_rx_c8,period_ns,11.111
nene_rx_c8,power_mw,114.655
nene_rx_c8,setup_slack_ns,1.31174
nene_rx_c8,synth_cells,6224
nene_rx_c8,timed_endpoints,14400
nene_rx_c8,top_power_mw,12.325
nene_rx_c8,wire_length_um,1.62467e+06
rx_lane,bench_cycles,3843
rx_lane,bench_line_cycles,120
rx_lane,bench_loop_latency_cycles,6
rx_lane,bench_scan_phase_error_codes,1.45
rx_lane,bench_standby_cycles,1256
rx_lane,bench_standby_end_ns,39881
rx_lane,bench_standby_start_ns,26013
rx_lane,bench_traffic_end_ns,38725
rx_lane,bench_traffic_start_ns,21435
rx_lane,cell_area_um2,123951
rx_lane,core_area_um2,837969
rx_lane,die_area_um2,847413
rx_lane,excepted_endpoints,0
rx_lane,exceptions,4
rx_lane,hold_slack_ns,0.088465
rx_lane,period_ns,11.111
rx_lane,power_mw,22.4247
rx_lane,setup_slack_ns,0.767363
rx_lane,synth_cells,9527
rx_lane,timed_endpoints,9752
rx_lane,wire_length_um,515973
rx_lane_c8,bench_cycles,3843
rx_lane_c8,bench_line_cycles,120
rx_lane_c8,bench_loop_latency_cycles,6
rx_lane_c8,bench_scan_phase_error_codes,1.55
rx_lane_c8,bench_standby_cycles,1256
rx_lane_c8,bench_standby_end_ns,39881
rx_lane_c8,bench_standby_start_ns,26013
rx_lane_c8,bench_traffic_end_ns,38725
rx_lane_c8,bench_traffic_start_ns,21435
rx_lane_c8,cell_area_um2,104403
rx_lane_c8,core_area_um2,593084
rx_lane_c8,die_area_um2,601076
rx_lane_c8,excepted_endpoints,0
rx_lane_c8,exceptions,4
rx_lane_c8,hold_slack_ns,0.04443
rx_lane_c8,period_ns,11.111
rx_lane_c8,power_mw,19.1357
rx_lane_c8,setup_slack_ns,1.21806
rx_lane_c8,synth_cells,8166
rx_lane_c8,timed_endpoints,8236
rx_lane_c8,wire_length_um,418761
