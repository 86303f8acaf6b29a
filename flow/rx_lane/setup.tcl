set design rx_lane
set build_dir build/rx_lane
set netlist $::env(NETLIST)
set sdc_file $::env(SDC)

# VIEWS
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set stats_macro sky130_sram_2kbyte_1rw1r_32x512_8
set macro_lefs [list $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$stats_macro.lef]
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set macro_lib $build_dir/lib/${stats_macro}_TT_1p8V_25C.lib
set view_libs [dict create \
    slow [list $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib $macro_lib] \
    typical [list $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib $macro_lib] \
    fast [list $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib $macro_lib]]
set corner_libs [dict filter $view_libs key slow fast]
set dont_use_cells {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*}

# FLOORPLAN
set site unithd
set site_width 0.46
set row_height 2.72
set core_margin_x 1.84
set core_margin_y 2.72
set core_sites 2814             ;# 2:1 at 50% final use; even, so the die is whole met4 pitches
set core_rows 238
set target_utilization 0.50
set target_aspect 2.0

# MACRO
set keepout_masters [list $stats_macro]
set macro_halo 40.0
set north_band_rows 6           ;# read data registers over dout1
set macro_row_grid 6.9          ;# top edge 0.8 um above this grid routes cleanly
set macro_row_offset 0.8
set short_row 14.0

# PINS
set pin_layer met2
set pin_edge_margin 20.0
set pin_edges {fe_ south}
set default_pin_edge north
set north_west_prefixes {lk_ sts_ cfg_ ctl_}
set north_east_prefixes {rst_n test_mode scan_ es_freeze es_offset es_start es_clear es_step es_dwell
    es_rd_req es_rd_addr}
set north_tail_ports {es_rd_valid es_busy es_done}

# TAPS
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14

# POWER
set rail_width 0.48
set met4_width 1.6
set met4_pitch 27.6
set met5_width 1.6
set met5_pitch 27.2

# PLACEMENT
set place_density 0.60
set conb_padding 1

# CLOCK TREE
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set hold_margin 0.05

# SCAN
set scan_chains 4
set scan_edge north
set scan_band 5.44

# ROUTING
set signal_layers met1-met4
set clock_layers met3-met4
set supply_pin_layer met5
