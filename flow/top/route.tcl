source $::env(SETUP)
source flow/lib/design.tcl
source flow/lib/pins.tcl
source flow/top/clock_tree.tcl

# Each corner's extraction of the routed wires, read back for timing. The
# open extractor takes the layout as DEF, and its figures are sign-off's: the
# router's own extraction put the top's clock tree about 0.11 ns earlier at
# ff, so hops from the lanes into the banks' gated registers that it padded
# to 0.10 ns kept 0.0002 ns at sign-off.
proc read_extraction {dir name} {
    file mkdir $dir
    write_def $dir/$name.def
    foreach corner [dict keys $::corner_libs] {
        set ::env(DEF) $dir/$name.def
        set ::env(RULES) [dict get $::rc_rules $corner]
        set ::env(SPEF) $dir/${name}_$corner.spef
        exec {*}$::env(EXTRACTOR) flow/top/extract.tcl > $dir/${name}_$corner.log 2>@1
    }
    foreach corner [dict keys $::corner_libs] {
        read_spef -corner $corner $dir/${name}_$corner.spef
    }
}

set stage $::env(STAGE)
set reports $build_dir/reports
file mkdir $reports
switch $stage {
    4_1_global_route {
        load_clocked_stage 3_clock
        add_shift_input_hold [get_ports -filter "direction == input" $shift_hold_ports]
        set_routing_layers -signal $signal_layers -clock $clock_layers
        source $::env(ROUTER_HOOKS)
        use_extraction_rules [dict get $rc_rules slow]
        set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding -right $conb_padding

        # CLOCK TRUNK
        # The trunk rises on met3 and met4. The H runs on met5, over the band
        # between the partitions' north edge and the first met5 strap, where
        # met5 is nearly free. On met3 it shared that band with the lane
        # interface nets and the via stacks of the met4 straps, and the branch
        # that runs beside another one over a pair of partitions changed tracks
        # some fifty times, which made its partition's pin up to 0.2 ns late.
        set block [ord::get_db_block]
        route_on_layers [get_nets {clk clk_trunk}] $trunk_layers
        foreach name {clk_west clk_east clk_west_middle clk_east_middle clk_lane0 clk_lane1 clk_lane2 \
                clk_lane3} {
            route_on_layers [get_nets $name] $branch_layers \
                [expr {$detour_factor * [net_span [$block findNet $name]]}]
        }

        # GLOBAL ROUTE
        foreach {layer adjustment} $route_adjustments {
            set_global_routing_layer_adjustment $layer $adjustment
        }

        # A gcell row holds two met5 tracks, and any cut of met5's capacity,
        # however small, leaves one. The band of the H, from the partitions'
        # north edge to the first met5 strap, keeps both, because the middle
        # branch and the inner partition's branch run side by side over each
        # pair of partitions. Above and below the band the cut stands as two
        # regions.
        set met5 [[ord::get_db_tech] findLayer met5]
        set lane_pins [lmap lane [insts_of_master $lane_master] {$lane findITerm clk}]
        set west_pin_x [lindex [iterm_center [lindex $lane_pins 0]] 0]
        set east_pin_x [lindex [iterm_center [lindex $lane_pins end]] 0]
        set band_bottom [microns [[[lindex [insts_of_master $lane_master] 0] getBBox] yMax]]
        set strap_y ""
        foreach net_name {VDD VSS} {
            foreach box [[lindex [[$block findNet $net_name] getSWires] 0] getWires] {
                set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
                if {![$box isVia] && [$box getTechLayer] eq $met5 && $y > $band_bottom \
                        && [microns [$box xMin]] < $west_pin_x && [microns [$box xMax]] > $east_pin_x \
                        && ($strap_y eq "" || $y < $strap_y)} {
                    set strap_y $y
                    set band_top [microns [$box yMin]]
                }
            }
        }
        set met5_adjustment [dict get $route_adjustments met5]
        set die [$block getDieArea]
        set_global_routing_layer_adjustment met5 0
        foreach {bottom top} [list [microns [$die yMin]] $band_bottom $band_top [microns [$die yMax]]] {
            set_global_routing_region_adjustment [list [microns [$die xMin]] $bottom [microns [$die xMax]] $top] \
                -layer met5 -adjustment $met5_adjustment
        }

        # Signals keep off met5 over the line buffers. A met5 run across a
        # macro into one of its pins breaks the side-area antenna rule by far
        # more than a diode can mend, while a detour on met3 and met4 can.
        foreach macro [insts_of_master $linebuf_macro] {
            set box [$macro getBBox]
            set_global_routing_region_adjustment [list [microns [$box xMin]] [microns [$box yMin]] \
                [microns [$box xMax]] [microns [$box yMax]]] -layer met5 -adjustment 1.0
        }
        global_route -congestion_report_file $reports/congestion.rpt
        estimate_parasitics -global_routing
        report_slack

        # TIMING REPAIR ON ROUTES
        # As after the tree, setup with scan_en at 0 and hold with it free,
        # on the fast corner's wire estimate.
        global_route -start_incremental
        unset_case_analysis [get_ports test_mode]
        repair_design -slew_margin $slew_margin
        repair_timing -setup
        use_extraction_rules [dict get $rc_rules fast]
        estimate_parasitics -global_routing
        unset_case_analysis [get_ports scan_en]
        repair_hold_missed $hold_margin $hold_beyond
        use_extraction_rules [dict get $rc_rules slow]
        estimate_parasitics -global_routing

        # Slews are held under the limit by the margin that the estimate
        # falls short of extraction, since detailed routing then lengthens
        # some wires through the crowded band above the west partitions.
        repair_design -slew_margin $slew_margin
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 0 [get_ports test_mode]
        detailed_placement
        global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt

        # ANTENNAS
        repair_antennas $diode_cell -ratio_margin $antenna_margin
        check_antennas -report_file $reports/antenna_global.rpt
        check_placement

        # BRANCH TRACKS
        # The band holds four met5 tracks, in step with the straps. Along the H
        # a 1 um keep-out on the first and third below the strap leaves the
        # second and fourth to the branches, with no wire on either side. Left
        # free, the router put one inner branch beside the strap (0.04 pF more)
        # and ran the others beside neighbours of its choice. The keep-outs
        # bind detailed routing alone: in global routing they leave one track
        # to a gcell row, and a signal then pushed a branch out of the band.
        set met5_pitch [microns [$met5 getPitch]]
        foreach track {1 3} {
            set y [expr {$strap_y - $track * $met5_pitch}]
            odb::dbObstruction_create $block $met5 \
                [expr {round($west_pin_x * [dbu])}] [expr {round(($y - 0.5) * [dbu])}] \
                [expr {round($east_pin_x * [dbu])}] [expr {round(($y + 0.5) * [dbu])}]
        }

        estimate_parasitics -global_routing
        report_slack
        report_check_types -max_slew -max_capacitance -max_fanout -violators
    }
    4_2_detail_route {
        load_clocked_stage 4_1_global_route
        add_shift_input_hold [get_ports -filter "direction == input" $shift_hold_ports]
        set_routing_layers -signal $signal_layers -clock $clock_layers
        source $::env(ROUTER_HOOKS)

        detailed_route -output_drc $reports/route_drc.rpt -verbose 1

        # Detailed routes can run longer than the global ones, so nets into
        # the partitions' pins can break the side-area rule again: add diodes
        # and route again, a few rounds at most.
        for {set round 0} {$round < 3 && [check_antennas -report_file $reports/antenna.rpt] > 0} {incr round} {
            repair_antennas $diode_cell -ratio_margin $antenna_margin
            detailed_placement
            detailed_route -output_drc $reports/route_drc.rpt -verbose 1
        }
        check_antennas -report_file $reports/antenna.rpt

        # HOLD ON EXTRACTED WIRES
        # Hold is padded on each corner's extraction of the routed wires, and
        # the changed nets are routed again. The constraints are read again
        # once the extraction is in, since the port budgets count from the
        # register nearest the mean clock arrival that they find when read.
        # Read before it, they counted from one 0.29 ns late at ss, and a port
        # padded here to 0.10 ns kept 0.05 ns at sign-off.
        read_extraction $build_dir/parasitics detail_route
        read_constraints
        set_propagated_clock [all_clocks]
        add_shift_input_hold [get_ports -filter "direction == input" $shift_hold_ports]
        report_worst_slack -min -digits 3
        unset_case_analysis [get_ports scan_en]
        repair_hold_missed $routed_hold_margin $hold_beyond
        set_case_analysis 0 [get_ports scan_en]
        detailed_placement
        detailed_route -output_drc $reports/route_drc.rpt -verbose 1

        # SLEWS ON EXTRACTED WIRES
        # A delay cell can end up driving a port or a long wire, which only
        # the routed wire shows, so slews are repaired once more on a fresh
        # extraction and the changed nets are routed again.
        read_extraction $build_dir/parasitics hold_pad
        unset_case_analysis [get_ports test_mode]
        repair_design
        set_case_analysis 0 [get_ports test_mode]
        detailed_placement
        detailed_route -output_drc $reports/route_drc.rpt -verbose 1
        check_antennas -report_file $reports/antenna.rpt

        # The branch keep-outs, the only obstructions of the flow, served
        # routing alone and stay out of the layout.
        foreach obstruction [[ord::get_db_block] getObstructions] {
            odb::dbObstruction_destroy $obstruction
        }
    }
}
save_stage $stage
exit
