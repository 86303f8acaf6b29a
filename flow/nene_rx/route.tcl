source flow/nene_rx/setup.tcl
source flow/lib/design.tcl
source flow/lib/pins.tcl
source flow/nene_rx/clock_tree.tcl

set stage $::env(STAGE)
set reports $build_dir/reports
file mkdir $reports
switch $stage {
    4_1_global_route {
        load_clocked_stage 3_clock
        set_routing_layers -signal $signal_layers -clock $clock_layers
        set_extraction_rules_file [dict get $rc_rules slow]
        set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding -right $conb_padding

        # CLOCK TRUNK
        # The trunk and the H keep to met3 and met4, and each level of the H
        # is bounded in length and matched. Unbounded, the west branch took a
        # detour through the crowded band above u_lane0 and u_lane1 and
        # arrived 0.3 ns after the east one.
        set block [ord::get_db_block]
        set_net_routing -layers $trunk_layers [get_nets {clk clk_trunk}]
        foreach pair {{clk_west clk_east} {clk_west_middle clk_east_middle} \
                {clk_lane0 clk_lane1 clk_lane2 clk_lane3}} {
            foreach name $pair {
                set_net_routing -layers $trunk_layers \
                    -max_length [expr {$detour_factor * [net_span [$block findNet $name]]}] $name
            }
            set_net_routing -match_length $length_match $pair
        }

        # GLOBAL ROUTE
        foreach {layer adjustment} $route_adjustments {
            set_global_routing_layer_adjustment $layer $adjustment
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
        # As after the tree, setup with scan_en at 0 and hold with it free.
        global_route -start_incremental
        unset_case_analysis [get_ports test_mode]
        repair_design -slew_margin $slew_margin
        repair_timing -setup
        unset_case_analysis [get_ports scan_en]
        repair_timing -hold -hold_margin $hold_margin

        # Slews are held to less than the limit, because detailed routing
        # lengthens some wires through the crowded band above the west
        # partitions, and the small hold cells that drive ports end near it.
        repair_design -slew_margin $slew_margin
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 0 [get_ports test_mode]
        detailed_placement
        global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt

        # ANTENNAS
        repair_antennas $diode_cell -ratio_margin $antenna_margin
        check_antennas -report_file $reports/antenna_global.rpt
        check_placement

        estimate_parasitics -global_routing
        report_slack
        report_check_types -max_slew -max_capacitance -max_fanout -violators
    }
    4_2_detail_route {
        load_clocked_stage 4_1_global_route
        set_routing_layers -signal $signal_layers -clock $clock_layers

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
    }
}
save_stage $stage
exit
