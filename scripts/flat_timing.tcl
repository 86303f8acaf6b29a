source scripts/flat_design.tcl

proc note {line} {
    puts $line
    puts $::report $line
}

proc verdict {item ok detail} {
    incr ::checked
    if {$ok} {
        note "PASS $item: $detail"
    } else {
        incr ::failed
        note "FAIL $item: $detail"
    }
}

proc finish {} {
    note "flat timing in $::mode at $::corner: $::checked items, $::failed failed"
    close $::report
    exit [expr {$::failed > 0}]
}

# Worst slack of the paths that the options select, or an empty string when
# there is no such path.
proc worst_of {args} {
    set worst ""
    foreach end [find_timing_paths {*}$args -group_path_count 1] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc slack_cell {value} {
    if {$value eq ""} {
        return none
    }
    return [format %.3f $value]
}

set partition_count 4
set corner $::env(CORNER)
set mode $::env(MODE)
set report [open $::env(REPORT) w]
set checked 0
set failed 0

# INPUTS
set missing [missing_inputs {LIBS LANE_NETLIST LANE_SPEF LANE_SDC TOP_NETLIST TOP_SPEF TOP_SDC}]
set detail "netlists, parasitics and $mode constraints of both levels"
if {[llength $missing]} {
    set detail "missing [join $missing {, }]"
}
verdict inputs [expr {[llength $missing] == 0}] $detail
if {[llength $missing]} {
    finish
}
read_netlists

# PARTITION ALONE
# The partition's own numbers, with its budgets at the ports, for the table.
link_design $::env(LANE_DESIGN)
read_spef $::env(LANE_SPEF)
read_sdc $::env(LANE_SDC)
set_propagated_clock [all_clocks]

set gaps [parasitic_gaps]
verdict parasitics_lane [expr {[llength $gaps] == 0}] [gaps_detail $gaps]
foreach delay {max min} {
    lappend rows(alone) \
        [worst_of -from [all_inputs -no_clocks] -path_delay $delay] \
        [worst_of -to [all_outputs] -path_delay $delay] \
        [worst_of -from [all_registers] -to [all_registers] -path_delay $delay]
}

# FLAT DESIGN
set lanes [link_flat]
verdict partitions [expr {[llength $lanes] == $partition_count}] \
    "[llength $lanes] instances of $::env(LANE_DESIGN) ([join $lanes {, }]), $partition_count expected"
set gaps [parasitic_gaps]
verdict parasitics_flat [expr {[llength $gaps] == 0}] [gaps_detail $gaps]

foreach lane $lanes {
    set inputs [get_pins -filter "direction == input && name != clk" $lane/*]
    set outputs [get_pins -filter "direction == output" $lane/*]
    set cells [get_cells $lane/*]
    foreach delay {max min} {
        lappend rows($lane) \
            [worst_of -through $inputs -path_delay $delay] \
            [worst_of -through $outputs -path_delay $delay] \
            [worst_of -from $cells -to $cells -path_delay $delay]
    }
}

# TOP'S OWN PATHS
# Register to register inside the top, touching no partition.
set top_registers {}
foreach register [all_registers] {
    if {![string match u_lane* [get_full_name $register]]} {
        lappend top_registers $register
    }
}
foreach delay {max min} {
    lappend top_row [worst_of -from $top_registers -to $top_registers -path_delay $delay]
}

# WHOLE DESIGN
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
verdict setup [expr {$setup_slack >= 0}] \
    [format "worst slack %.3f ns, total negative slack %.3f ns" $setup_slack [total_negative_slack -max]]
verdict hold [expr {$hold_slack >= 0}] \
    [format "worst slack %.3f ns, total negative slack %.3f ns" $hold_slack [total_negative_slack -min]]

# PARTITION TABLE
note ""
note "Worst slack in $mode at $corner in ns, paths into, out of and inside each partition"
set line_format "%-16s %8s %8s %8s   %8s %8s %8s"
note [format $line_format "" setup "" "" hold "" ""]
note [format $line_format "" into "out of" inside into "out of" inside]
set empty {}
foreach row [concat alone $lanes] {
    set label [expr {$row eq "alone" ? "$::env(LANE_DESIGN) alone" : "$row flat"}]
    note [format $line_format $label {*}[lmap value $rows($row) {slack_cell $value}]]
    if {"" in $rows($row)} {
        lappend empty $label
    }
}
note [format "%-16s %8s %8s %8s   %8s %8s %8s" "top alone" "" "" [slack_cell [lindex $top_row 0]] "" "" \
    [slack_cell [lindex $top_row 1]]]
if {"" in $top_row} {
    lappend empty "the top's own paths"
}
note ""

# WORST PATHS
foreach delay {max min} {
    note "Worst three [expr {$delay eq "max" ? "setup" : "hold"}] paths in $mode at $corner"
    set paths {}
    foreach path [find_timing_paths -path_delay $delay -group_path_count 3 -sort_by_slack] {
        lappend paths [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
    }
    foreach path [lrange [lsort -real -index 0 $paths] 0 2] {
        note [format "  %8.3f ns  %s -> %s" {*}$path]
    }
}
note ""
verdict paths [expr {[llength $empty] == 0}] \
    [expr {[llength $empty] ? "no path found for [join $empty {, }]" : "every entry of the table has a path"}]

finish
