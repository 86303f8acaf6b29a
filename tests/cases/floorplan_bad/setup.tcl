source flow/rx_lane/setup.tcl
set signal_layers met1-met5
