set design rx_lane
set level_kind partition
set build_dir build/rx_lane
set netlist $::env(NETLIST)
set sdc_file $::env(SDC)

# VIEWS
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set stats_macro sky130_sram_2kbyte_1rw1r_32x512_8
set macro_lefs [list $build_dir/lef/$stats_macro.lef]   ;# copy with gate areas on the inputs
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set macro_lib $build_dir/lib/${stats_macro}_TT_1p8V_25C.lib
set view_libs [dict create \
    slow [list $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib $macro_lib] \
    typical [list $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib $macro_lib] \
    fast [list $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib $macro_lib]]
set corner_libs [dict filter $view_libs key slow fast]
set rc_rule_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set rc_rules [dict create \
    slow $rc_rule_dir/rules.openrcx.sky130A.max.calibre \
    typical $rc_rule_dir/rules.openrcx.sky130A.nom.calibre \
    fast $rc_rule_dir/rules.openrcx.sky130A.min.calibre]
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
set clock_max_skew 0.3          ;# tree, skew on purpose and routing reserve together
set hold_margin 0.1             ;# sign-off extracts afresh at the fast corner with minimum RC

# SCAN
set scan_chains 4
set scan_edge north
set scan_band 5.44

# SPARE CELLS
set spare_reach 150.0           ;# from any register to the nearest full cluster
set spare_cover 125.0           ;# placed for, which keeps 25 um for legalization
set spare_area_base 122640      ;# release 2.0 cell area, um2
set spare_area_band {1840 3679}  ;# 1.5% to 3% of it
set spare_total_goal 136300     ;# the release's cell area goal, spares included
set spare_area_goal 132700      ;# the grade's cell area goal, spares aside

# ROUTING
set signal_layers met1-met4
set clock_layers met3-met4
set supply_pin_layer met5

# Global routing capacity held back for detailed routing. At 0.6 and 0.45 on
# met1 and met2 the logic in the south-west overflowed.
set route_adjustments {met1 0.4 met2 0.35 met3 0.2 met4 0.15}
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_margin 30

# FILL
set fill_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
