name,figure,value
nene_rx,bench_cycles,3985
nene_rx,bench_line_cycles,120
nene_rx,bench_loop_latency_cycles,6
nene_rx,bench_standby_cycles,1256
nene_rx,bench_standby_end_ns,51403
nene_rx,bench_standby_start_ns,34762
nene_rx,bench_traffic_end_ns,46469
nene_rx,bench_traffic_start_ns,25721
nene_rx,cell_area_um2,141139
nene_rx,core_area_um2,6.9808e+06
nene_rx,die_area_um2,7.01441e+06
nene_rx,excepted_endpoints,0
nene_rx,exceptions,4
nene_rx,hold_slack_ns,0.112386
nene_rx,period_ns,13.333
nene_rx,power_mw,116.09
nene_rx,setup_slack_ns,2.4293
nene_rx,synth_cells,5847
nene_rx,timed_endpoints,14584
nene_rx,wire_length_um,1.81139e+06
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
