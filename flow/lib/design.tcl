proc read_libraries {} {
    define_corners {*}[dict keys $::corner_libs]
    dict for {corner libs} $::corner_libs {
        foreach lib $libs {
            read_liberty -corner $corner $lib
        }
    }
}

proc read_views {} {
    foreach lef [concat [list $::tech_lef $::cell_lef] $::macro_lefs] {
        read_lef $lef
    }
    read_libraries
}

proc read_constraints {} {
    read_sdc $::sdc_file
    source $::platform_dir/setRC.tcl
    set_dont_use $::dont_use_cells
}

proc load_netlist {} {
    set_thread_count $::env(THREADS)
    read_views
    read_verilog $::netlist
    link_design $::design
    read_constraints
}

proc load_stage {stage} {
    set_thread_count $::env(THREADS)
    read_libraries
    read_db $::build_dir/$stage.odb
    read_constraints
}

# Stages behind the tree read the port budgets from the registers' mean clock
# arrival, which needs the flag set before the constraints are read.
proc load_clocked_stage {stage} {
    set ::clock_tree_built 1
    load_stage $stage
    set_propagated_clock [all_clocks]
}

proc save_stage {stage} {
    write_db $::build_dir/$stage.odb
    write_def $::build_dir/$stage.def
    write_verilog $::build_dir/$stage.v
}

# Copy of an SDC without set_driving_cell, for views that the parent times
# with its own drivers. Continued lines are joined first.
proc sdc_without_drivers {sdc copy} {
    set in [open $sdc]
    set text [string map [list "\\\n" " "] [read $in]]
    close $in
    set out [open $copy w]
    foreach line [split $text \n] {
        if {![regexp {^\s*set_driving_cell\M} $line]} {
            puts $out $line
        }
    }
    close $out
    return $copy
}

proc insts_of_master {master} {
    set insts {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend insts $inst
        }
    }
    return [lsort -command compare_names $insts]
}

proc compare_names {a b} {
    return [string compare [$a getName] [$b getName]]
}

proc dbu {} {
    return [[ord::get_db_tech] getDbUnitsPerMicron]
}

proc microns {dbu_value} {
    return [expr {$dbu_value / double([dbu])}]
}

proc unplaced_ports {} {
    set missing {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
            lappend missing [$bterm getName]
        }
    }
    return $missing
}

# Keep-out on every side of a macro, which row cutting and placement respect.
proc set_halo {inst halo} {
    set width [expr {round($halo * [dbu])}]
    odb::dbBox_create $inst $width $width $width $width
}

proc read_pins {macro} {
    set pins {}
    foreach iterm [$macro getITerms] {
        if {[string match dout1* [[$iterm getMTerm] getName]]} {
            lappend pins $iterm
        }
    }
    return $pins
}

# An SRAM's read outputs drive under 0.03 pF, about 150 um of wire, so the
# registers that take them are held in a region over the band above the pins,
# and the nets are kept free of buffers that placement would drag away.
proc hold_readout_registers {macro halo margin name} {
    set block [ord::get_db_block]
    set centres [lmap iterm [read_pins $macro] {
        expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}
    }]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {[tcl::mathfunc::min {*}$centres] - round($margin * [dbu])}] \
        [expr {[[$macro getBBox] yMax] + round($halo * [dbu])}] \
        [expr {[tcl::mathfunc::max {*}$centres] + round($margin * [dbu])}] [[$block getCoreArea] yMax]
    foreach iterm [read_pins $macro] {
        set net [$iterm getNet]
        $net setDoNotTouch 1
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                $region addInst [$load getInst]
            }
        }
    }
}

# Global placement spreads the registers behind a macro's dout1 pins along
# the band above it, so each one goes straight over its pin, in the lowest
# row clear of the halo, ahead of legalization.
proc snap_readout_registers {macro halo} {
    set band_bottom [expr {[[$macro getBBox] yMax] + round($halo * [dbu])}]
    set band_row ""
    foreach row [[ord::get_db_block] getRows] {
        set y [[$row getBBox] yMin]
        if {$y >= $band_bottom && ($band_row eq "" || $y < $band_row)} {
            set band_row $y
        }
    }
    foreach iterm [read_pins $macro] {
        set pin_x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]} {
                set register [$load getInst]
                $register setLocation [expr {$pin_x - [[$register getMaster] getWidth] / 2}] $band_row
            }
        }
    }
}

# Worst slack by group for setup at the slow corner and hold at the fast one,
# with the sums over every corner.
proc report_slack {} {
    report_checks -path_delay max -corner slow -format slack_only
    report_checks -path_delay min -corner fast -format slack_only
    report_tns -max -digits 3
    report_tns -min -digits 3
}

proc macro_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
                if {[sta::is_clock $pin]} {
                    lappend pins $pin
                }
            }
        }
    }
    return $pins
}

# Latency and skew of the tree at each corner, the arrival at every macro
# clock pin, and the pins that scan_en drives straight from its port.
proc report_clock_tree {file} {
    close [open $file w]
    foreach corner [dict keys $::corner_libs] {
        report_clock_latency -corner $corner -digits 3 >> $file
        report_clock_skew -setup -corner $corner -digits 3 >> $file
        report_clock_skew -hold -corner $corner -digits 3 >> $file
        foreach pin [macro_clock_pins] {
            report_arrival -scene $corner -digits 3 $pin >> $file
        }
    }
    set scan_enable [[[ord::get_db_block] findBTerm scan_en] getNet]
    set out [open $file a]
    puts $out "scan_en port net: [llength [$scan_enable getITerms]] pins"
    close $out
}
