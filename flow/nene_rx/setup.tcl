set design nene_rx
set level_kind top
set build_dir build/nene_rx
set netlist $::env(NETLIST)
set sdc_file $::env(SDC)

# VIEWS
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set linebuf_macro sky130_sram_1kbyte_1rw1r_32x256_8
set lane_master rx_lane
set lane_dir build/rx_lane
set macro_lefs [list $build_dir/lef/$linebuf_macro.lef $build_dir/lef/$lane_master.lef] ;# with gate areas
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set macro_lib $build_dir/lib/${linebuf_macro}_TT_1p8V_25C.lib
set view_libs [dict create \
    slow [list $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib $macro_lib \
        $lane_dir/${lane_master}_slow.lib] \
    typical [list $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib $macro_lib \
        $lane_dir/${lane_master}_typical.lib] \
    fast [list $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib $macro_lib \
        $lane_dir/${lane_master}_fast.lib]]
set corner_libs [dict filter $view_libs key slow fast]
set rc_rule_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set rc_rules [dict create \
    slow $rc_rule_dir/rules.openrcx.sky130A.max.calibre \
    typical $rc_rule_dir/rules.openrcx.sky130A.nom.calibre \
    fast $rc_rule_dir/rules.openrcx.sky130A.min.calibre]
set dont_use_cells {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*}

# FLOORPLAN
# The core is exactly the row of four lanes with their channels, so its
# width follows the partition's outline.
set site unithd
set site_width 0.46
set row_height 2.72
set core_margin_x 1.84
set core_margin_y 2.72
set core_rows 486
set target_utilization 0.65
set target_aspect 4.0

# PARTITIONS
set lane_count 4
set lane_channel 29.44          ;# 32 met4 pitches, so every lane sits on the same tracks
set lane_strip_rows 7           ;# fe_ port buffers under the lanes

# MACROS
set keepout_masters [list $linebuf_macro]
set macro_halo 40.0
set north_band_rows 8           ;# read data and ol_ registers over dout1
set macro_row_grid 6.9          ;# top edge 0.8 um above this grid routes cleanly
set macro_row_offset 0.8
set short_row 14.0

# LANE INTERFACE BANKS
set bank_fill 0.5
set bank_gap_rows 3             ;# clock branch rows kept clear over each lane
set bank_band 40.0              ;# strip over each lane's top edge that holds its bank

# MASTER RESET SYNCHRONIZER
set reset_sync_pattern u_ctrl/u_clk_rst/u_rst_sync/*

# SCAN RETIMING FLOPS
set scan_retiming_inset 10.0    ;# from the west core edge
set scan_retiming_width 60.0
set scan_retiming_reach 20.0    ;# beyond the outermost scan port

# PINS
set pin_layer met2
set side_pin_layer met3
set pin_edge_margin 20.0
set pin_edges {fe_ south clk south ol_ north}
set default_pin_edge west
set axi_prefixes {s_axi_}
set west_prefixes {irq rst_n test_mode scan_}

# TAPS
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14

# POWER
set rail_width 0.48
set met4_width 1.6
set met4_pitch 27.6
set met5_width 1.6
set met5_pitch 27.2             ;# the partitions' own pitch, so the straps meet theirs

# PLACEMENT
set place_density 0.60
set conb_padding 1
set tie_library sky130_fd_sc_hd__ss_100C_1v60
set tie_separation 1.0          ;# from a tie cell to its load

# CLOCK TREE
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_slew 0.2              ;# at the registers, slow corner
set trunk_buffer sky130_fd_sc_hd__clkbuf_16
set delay_cell sky130_fd_sc_hd__clkbuf_2
set clock_gate_cell sky130_fd_sc_hd__sdlclkp_4
set root_gate_pattern u_ctrl/u_clk_rst/*  ;# the divider, line and eye-scan gates on the trunk
set branch_spacing 10.0
set lane_budget 2.3             ;# slow corner, clk pin to each partition's clk pin
set route_lead -0.1             ;# delay that routing adds to the H less what it adds to the top's trees
set forward_buffer u_ctrl/u_clk_rst/u_aclk_buf/u_cell
set forward_port s_axi_aclk
set shift_hold_ports s_axi_*   ;# timed from s_axi_aclk in func and from clk in shift
set forward_reach 700.0         ;# longest run of the forwarded clock line that one repeater drives
set hold_margin 0.05
set hold_beyond 0.02           ;# ends under the margin are padded this far past it
set routed_hold_margin 0.10    ;# on extracted wires after detailed routing
set cut_resistances {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}  ;# ohms a cut, the kit's

# SCAN
set scan_chains 4
set scan_edge west
set scan_band 5.44

# SPARE CELLS
set spare_reach 250.0           ;# from any register to the nearest full cluster
set spare_cover 225.0           ;# placed for, which keeps 25 um for legalization
set spare_area_base 144825      ;# release 2.0 cell area, um2
set spare_area_band {2172 4345}  ;# 1.5% to 3% of it
set spare_total_goal 150900     ;# the release's cell area goal, spares included
set spare_area_goal 146600      ;# the grade's cell area goal, spares aside

# ROUTING
set signal_layers met1-met5
set clock_layers met3-met5
set supply_pin_layer met5
set route_adjustments {met1 0.6 met2 0.45 met3 0.2 met4 0.15 met5 0.1}
set trunk_layers met3-met4
set branch_layers met4-met5
set detour_factor 1.1           ;# longest route of a branch over its pins' half perimeter
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_margin 30
set slew_margin 20            ;# the routed estimate's slews fell 19% short of extraction at the 99th percentile

# FILL
set fill_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4
    sky130_fd_sc_hd__fill_8}
