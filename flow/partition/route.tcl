source $::env(SETUP)
source flow/lib/design.tcl

set stage $::env(STAGE)
set reports $build_dir/reports
file mkdir $reports
switch $stage {
    4_1_global_route {
        load_clocked_stage 3_clock
        set_routing_layers -signal $signal_layers -clock $clock_layers
        set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding -right $conb_padding

        # GLOBAL ROUTE
        # Capacity is held back most on met1 and met2, which the cell pins crowd,
        # so that detailed routing finds the room that global routing counted on.
        foreach {layer adjustment} $route_adjustments {
            set_global_routing_layer_adjustment $layer $adjustment
        }
        global_route -congestion_report_file $reports/congestion.rpt
        estimate_parasitics -global_routing
        report_slack

        # TIMING REPAIR ON ROUTES
        # The repaired placement is routed afresh, since an incremental update
        # leaves a few edges over the adjusted capacity.
        unset_case_analysis [get_ports scan_en]
        unset_case_analysis [get_ports test_mode]
        repair_design
        repair_timing -setup
        repair_timing -hold -hold_margin $hold_margin
        detailed_placement
        global_route -congestion_report_file $reports/congestion_repair.rpt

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
        check_antennas -report_file $reports/antenna.rpt
    }
}
save_stage $stage
exit
