source $::env(SETUP)
source flow/lib/design.tcl
source flow/lib/pins.tcl
source flow/lib/scan.tcl

set stage $::env(STAGE)
switch $stage {
    2_1_place_global {
        load_stage 1_floorplan
        set_routing_layers -signal $signal_layers -clock $clock_layers
        global_placement -timing_driven -routability_driven -density $place_density

        # SPARE CELLS
        # Over the core less the statistics macro and its halo
        set core [[ord::get_db_block] getCoreArea]
        set area [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
        set keepouts [block_keepouts]
        place_spares [cover_registers $spare_cover $area $keepouts]
    }
    2_2_scan {
        load_stage 2_1_place_global
        scan_stitch $scan_chains $scan_edge $scan_band
    }
    2_3_place_detail {
        load_stage 2_2_scan
        set_routing_layers -signal $signal_layers -clock $clock_layers

        snap_readout_registers [lindex [insts_of_master $stats_macro] 0] $macro_halo

        # PORT BUFFERS
        # Sign-off asks for a buffer at every port that switches, even where a
        # register could drive the pin alone, so later repairs must keep them.
        set_opt_config -keep_port_buffers 1
        buffer_ports

        # The func constraints hold scan_en and test_mode at 0, which would
        # leave their nets to every scan flop and clock gate unbuffered. Lift
        # that here so repair builds a tree for each.
        unset_case_analysis [get_ports scan_en]
        unset_case_analysis [get_ports test_mode]
        estimate_parasitics -placement
        repair_design
        set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding -right $conb_padding
        detailed_placement
        improve_placement

        # Legalizing moves some drivers far from their loads; a second repair
        # on the legal placement takes up what is left.
        estimate_parasitics -placement
        repair_design
        detailed_placement
        check_placement
    }
}
save_stage $stage
exit
