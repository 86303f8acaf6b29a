proc missing_inputs {variables} {
    set missing {}
    foreach variable $variables {
        foreach path $::env($variable) {
            if {![file isfile $path]} {
                lappend missing $path
            }
        }
    }
    return $missing
}

proc read_netlists {} {
    foreach lib $::env(LIBS) {
        read_liberty $lib
    }
    read_verilog $::env(TOP_NETLIST)
    read_verilog $::env(LANE_NETLIST)

    # The constraints take their port budgets from the built tree.
    set ::clock_tree_built 1
}

# The whole design with every partition instance in place. Each instance
# takes the partition's parasitics under its own name. Returns the instances.
proc link_flat {} {
    link_design $::env(TOP_DESIGN)
    read_spef $::env(TOP_SPEF)
    set lanes [lsort [lmap cell [get_cells -filter "ref_name == $::env(LANE_DESIGN)" *] {get_full_name $cell}]]
    foreach lane $lanes {
        read_spef -path $lane $::env(LANE_SPEF)
    }
    read_sdc $::env(TOP_SDC)

    # The top's constraints derate only the top's macros. The statistics macro
    # of each lane, named by the partition's setup, gets the margin that the
    # partition's constraints give it.
    set stats_macro [get_lib_cells -quiet */$::env(STATS_MACRO)]
    if {[llength $stats_macro] == 0} {
        error "no Liberty view of the statistics macro $::env(STATS_MACRO)"
    }
    set_timing_derate -early 0.90 -cell_delay $stats_macro
    set_timing_derate -late 1.10 -cell_delay $stats_macro
    set_propagated_clock [all_clocks]
    return $lanes
}

# Loaded nets whose driver has no parasitics, or has them only in part. A
# cell without inputs drives a constant and is not timed.
proc parasitic_gaps {} {
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    set gaps {}
    foreach line [split $text \n] {
        if {![string match " *" $line]} {
            continue
        }
        set name [string trim $line]
        set driver [get_pins -quiet $name]
        set port 0
        if {[llength $driver] == 0} {
            set driver [get_ports -quiet $name]
            set port 1
        }
        if {[llength $driver] == 0} {
            lappend gaps $name
            continue
        }
        set net [get_nets -quiet -of_objects $driver]
        if {[llength $net] == 0} {
            continue
        }
        set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
        if {$loads == 0} {
            continue
        }
        if {!$port && [llength [get_pins -quiet -of_objects [get_property $driver instance] \
                -filter "direction == input"]] == 0} {
            continue
        }
        lappend gaps $name
    }
    return $gaps
}

proc gaps_detail {gaps} {
    if {[llength $gaps] == 0} {
        return "every loaded net has parasitics"
    }
    return "[llength $gaps] loaded nets without parasitics, such as [join [lrange $gaps 0 4] {, }]"
}
