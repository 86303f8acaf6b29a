name,figure,value
rx_lane,bench_cycles,3985
rx_lane,bench_line_cycles,120
rx_lane,bench_loop_latency_cycles,6
rx_lane,bench_standby_cycles,1256
rx_lane,bench_standby_end_ns,51403
rx_lane,bench_standby_start_ns,34762
rx_lane,bench_traffic_end_ns,46469
rx_lane,bench_traffic_start_ns,25721
rx_lane,cell_area_um2,121579
rx_lane,core_area_um2,837969
rx_lane,die_area_um2,847413
rx_lane,excepted_endpoints,0
rx_lane,exceptions,4
rx_lane,hold_slack_ns,0.091344
rx_lane,period_ns,13.333
rx_lane,power_mw,19.2906
rx_lane,setup_slack_ns,1.45707
rx_lane,synth_cells,9161
rx_lane,timed_endpoints,9752
rx_lane,wire_length_um,511017
