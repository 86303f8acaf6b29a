source $::env(SETUP)
source flow/lib/design.tcl
source flow/lib/pins.tcl
source flow/lib/scan.tcl

set stage $::env(STAGE)
switch $stage {
    2_1_place_global {
        load_stage 1_floorplan
        set_routing_layers -signal $signal_layers -clock $clock_layers

        # Wires are estimated from the slow corner's extraction rules, which
        # came nearer sign-off's extraction than the platform's met1 value.
        source $::env(ROUTER_HOOKS)
        use_extraction_rules [dict get $rc_rules slow]
        global_placement -timing_driven -routability_driven -density $place_density

        # The lane interface registers, fixed over their lane pins, join
        # their strips' regions only now, because global placement fails on
        # a region whose cells are all fixed. The banks' other cells joined
        # at the floorplan. Legalization settles them.
        set block [ord::get_db_block]
        foreach inst [$block getInsts] {
            if {[string match $reset_sync_pattern [string map {\\ {}} [$inst getName]]]} {
                $inst setPlacementStatus PLACED
            }
        }
        set region [$block findRegion scan_retiming]
        foreach name [retiming_flops] {
            set inst [$block findInst $name]
            $region addInst $inst
            $inst setPlacementStatus PLACED
        }
        for {set k 0} {$k < $lane_count} {incr k} {
            set region [$block findRegion lane_bank_$k]
            foreach inst [$block getInsts] {
                if {[string match u_lane_if$k/* [string map {\\ {}} [$inst getName]]] && [$inst getRegion] eq "NULL"} {
                    $region addInst $inst
                    $inst setPlacementStatus PLACED
                }
            }
        }

        # TIE CELLS
        # Each load gets a tie cell beside it. One shared tie cell drove the
        # constant offset bits into all four banks over 4 mm, whose buffers
        # sign-off times with a slew of 1.0 ns while the router sees a
        # constant net. The ties are split before the spares are made, so that
        # each spare cluster keeps its own.
        foreach port {LO HI} {
            repair_tie_fanout -separation $tie_separation $tie_library/sky130_fd_sc_hd__conb_1/$port
        }

        # SPARE CELLS
        # Over the core above the partition row and the clock rows over it,
        # less the line-buffer macros and their halos
        set lane_top 0
        foreach lane [insts_of_master $lane_master] {
            set lane_top [expr {max($lane_top, [microns [[$lane getBBox] yMax]])}]
        }
        set core [$block getCoreArea]
        set area [list [microns [$core xMin]] [expr {$lane_top + $bank_gap_rows * $row_height}] \
            [microns [$core xMax]] [microns [$core yMax]]]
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
        source $::env(ROUTER_HOOKS)
        use_extraction_rules [dict get $rc_rules slow]

        foreach linebuf [insts_of_master $linebuf_macro] {
            snap_readout_registers $linebuf $macro_halo
        }

        # Port buffers; those of the fe_ ports land in the rows under the lanes.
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
