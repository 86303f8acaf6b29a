# Setup slack at every register data pin of a layout at the slow corner, on
# wires estimated from the slow extraction rules, as percentiles.
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_propagated_clock [all_clocks]
source $::env(ROUTER_HOOKS)
use_extraction_rules $::env(RULES)
estimate_parasitics -placement

set slacks {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == input"] {
    if {[get_property $pin name] ne "D"} {
        continue
    }
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < 1e6} {
        lappend slacks $slack
    }
}
set slacks [lsort -real $slacks]
set count [llength $slacks]
set out [open $::env(REPORT) w]
puts $out "endpoints $count"
foreach percent {1 5 10 25 50} {
    puts $out [format "p%-3d %7.3f" $percent [lindex $slacks [expr {int($count * $percent / 100)}]]]
}
close $out
puts [exec cat $::env(REPORT)]
