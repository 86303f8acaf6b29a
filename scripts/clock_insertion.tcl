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

# Budgets bind at the slow corner. At the other corners the figures are only
# shown.
proc budget {item ok detail} {
    if {$::judged} {
        verdict $item $ok $detail
    } else {
        note "INFO $item: $detail"
    }
}

proc finish {} {
    note "clock check at $::corner: $::checked items, $::failed failed"
    close $::report
    exit [expr {$::failed > 0}]
}

proc rise_arrival {pin} {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        return ""
    }
    return $arrival
}

# BUDGETS
set pin_budget 2.3
set pin_match 0.1
set partition_budget 3.5
set core_budget 6.0
set skew_limit 0.8
set partition_count 4

set corner $::env(CORNER)
set judged [expr {$::env(ROLE) eq "slow"}]
set report [open $::env(REPORT) w]
set checked 0
set failed 0

# INPUTS
set missing [missing_inputs {LIBS LANE_NETLIST LANE_SPEF TOP_NETLIST TOP_SPEF TOP_SDC}]
set detail "netlists and parasitics of both levels"
if {[llength $missing]} {
    set detail "missing [join $missing {, }]"
}
verdict inputs [expr {[llength $missing] == 0}] $detail
if {[llength $missing]} {
    finish
}

# FLAT DESIGN
read_netlists
set lanes [link_flat]
set gaps [parasitic_gaps]
verdict parasitics [expr {[llength $gaps] == 0}] [gaps_detail $gaps]

# The derates are taken off, so the figures are the tree's own delays and
# the skew does not count the spread between early and late.
unset_timing_derate

# SINKS
# Every flop and every macro clock pin is a sink, the lanes' included. Clock
# gates are part of the tree. Spare flops have their clock tied until a change
# uses them, so they are counted apart, and those that a change names in
# SPARES_USED are sinks.
set used_spares [expr {[info exists ::env(SPARES_USED)] ? $::env(SPARES_USED) : ""}]
set arrivals {}
set unclocked {}
set macro_pins 0
set spare_flops 0
set used_flops 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_property $pin instance]
    if {[get_property $cell is_clock_gate]} {
        continue
    }
    if {[regexp {(^|/)spare_[0-9]+_flop$} [get_full_name $cell]]} {
        if {[get_full_name $cell] ni $used_spares} {
            incr spare_flops
            continue
        }
        incr used_flops
    }
    set arrival [rise_arrival $pin]
    if {$arrival eq ""} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    if {[get_property $cell is_memory]} {
        incr macro_pins
    }
    lappend arrivals [list [get_full_name $pin] $arrival]
}
set arrivals [lsort -real -index 1 $arrivals]
set detail "[llength $arrivals] clocked sinks, $macro_pins of them macro clock pins and $used_flops used spare flops, $spare_flops spare flops left out"
if {[llength $unclocked]} {
    append detail ", and [llength $unclocked] without a clock, such as [join [lrange $unclocked 0 4] {, }]"
}
verdict sinks [expr {[llength $arrivals] > 0 && [llength $unclocked] == 0}] $detail
if {[llength $arrivals] == 0} {
    finish
}

# PARTITIONS
note ""
note "Clock arrival at $corner in ns, without derates"
set line_format "%-10s %10s %14s %14s %14s %8s"
note [format $line_format partition "clk pin" "earliest sink" "latest sink" "pin to latest" sinks]
set pin_arrivals {}
set insertions {}
foreach lane $lanes {
    set pin_arrival [rise_arrival [get_pins $lane/clk]]
    set inside [lsearch -all -inline -glob -index 0 $arrivals $lane/*]
    if {$pin_arrival eq "" || [llength $inside] == 0} {
        note [format $line_format $lane none none none none [llength $inside]]
        continue
    }
    set earliest [lindex $inside 0 1]
    set latest [lindex $inside end 1]
    set insertion [expr {$latest - $pin_arrival}]
    dict set pin_arrivals $lane $pin_arrival
    lappend insertions [list $lane $insertion]
    note [format $line_format $lane [format %.3f $pin_arrival] [format %.3f $earliest] [format %.3f $latest] \
        [format %.3f $insertion] [llength $inside]]
}
note ""

set found [expr {[dict size $pin_arrivals] == $partition_count}]
verdict partitions $found \
    "clock reaches [dict size $pin_arrivals] of [llength $lanes] instances of $::env(LANE_DESIGN),\
        $partition_count expected"
if {$found} {
    set pin_times [lsort -real [dict values $pin_arrivals]]
    set last_pin [lindex $pin_times end]
    set spread [expr {$last_pin - [lindex $pin_times 0]}]
    budget pin_arrival [expr {$last_pin <= $pin_budget}] \
        [format "latest partition clk pin at %.3f ns from the clk port, budget %.2f" $last_pin $pin_budget]
    budget pin_match [expr {$spread <= $pin_match}] \
        [format "partition clk pins within %.3f ns of each other, limit %.2f" $spread $pin_match]
    lassign [lindex [lsort -real -index 1 $insertions] end] lane insertion
    budget partition_insertion [expr {$insertion <= $partition_budget}] \
        [format "%.3f ns from the clk pin of %s to its latest sink, budget %.2f" \
            $insertion $lane $partition_budget]
}

# WHOLE TREE
lassign [lindex $arrivals 0] earliest_pin earliest
lassign [lindex $arrivals end] latest_pin latest
budget core_insertion [expr {$latest <= $core_budget}] \
    [format "%.3f ns from the clk port to %s, budget %.2f" $latest $latest_pin $core_budget]
budget skew [expr {$latest - $earliest <= $skew_limit}] \
    [format "%.3f ns between %s (%.3f) and %s (%.3f), limit %.2f" \
        [expr {$latest - $earliest}] $earliest_pin $earliest $latest_pin $latest $skew_limit]

# MEAN ARRIVALS
set top_sum 0.0
set top_count 0
set lane_sum 0.0
set lane_count 0
foreach entry $arrivals {
    lassign $entry pin arrival
    if {[lsearch -exact $lanes [lindex [split $pin /] 0]] >= 0} {
        set lane_sum [expr {$lane_sum + $arrival}]
        incr lane_count
    } else {
        set top_sum [expr {$top_sum + $arrival}]
        incr top_count
    }
}
if {$top_count && $lane_count} {
    note [format "Mean sink arrival: %.3f ns over the top's own %d sinks, %.3f ns over the partitions' %d" \
        [expr {$top_sum / $top_count}] $top_count [expr {$lane_sum / $lane_count}] $lane_count]
}

finish
