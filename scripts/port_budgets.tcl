source scripts/flat_design.tcl

# The outside delay that the top really takes on each group of partition
# ports, read as the budget of the partition's constraints plus the slack
# that the flat design loses against the partition alone on that group.

proc worst_through {pins delay} {
    set worst ""
    foreach end [find_timing_paths -through $pins -path_delay $delay -group_path_count 1] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

set corner $::env(CORNER)
set report [open $::env(REPORT) w]
set missing [missing_inputs {LIBS LANE_NETLIST LANE_SPEF LANE_SDC TOP_NETLIST TOP_SPEF TOP_SDC}]
if {[llength $missing]} {
    puts $report "FAIL inputs: missing [join $missing {, }]"
    close $report
    exit 1
}
read_netlists

# PORT GROUPS
# name, pin pattern, direction, budget of the partition's constraints in ns
# (set v2; set v1 gave 5.333 to the north and scan groups)
set groups {
    fe_inputs   {fe_data* fe_err*}                           input  6.0
    fe_outputs  {fe_dfe_tap* fe_slicer_ref* fe_ctle* fe_pi_code*} output 6.0
    north_inputs {cfg_* ctl_* es_freeze es_offset* es_start es_clear es_step* es_dwell* es_rd_req es_rd_addr* rst_n}
                                                             input  3.333
    north_outputs {lk_* sts_* es_busy es_done es_rd_valid es_rd_data*} output 3.333
    scan_inputs {scan_in*}                                   input  10.0
    scan_outputs {scan_out*}                                 output 10.0
}

# PARTITION ALONE
link_design rx_lane
read_spef $::env(LANE_SPEF)
read_sdc $::env(LANE_SDC)
set_propagated_clock [all_clocks]
foreach {name patterns direction budget} $groups {
    set pins [get_ports $patterns]
    set alone($name,max) [worst_through $pins max]
    set alone($name,min) [worst_through $pins min]
}

# FLAT DESIGN
set lanes [link_flat]
foreach {name patterns direction budget} $groups {
    set flat($name,max) ""
    set flat($name,min) ""
    foreach lane $lanes {
        set pins [get_pins [lmap pattern $patterns {string cat $lane/ $pattern}]]
        foreach delay {max min} {
            set slack [worst_through $pins $delay]
            if {$slack ne "" && ($flat($name,$delay) eq "" || $slack < $flat($name,$delay))} {
                set flat($name,$delay) $slack
                set where($name,$delay) $lane
            }
        }
    }
}

# TABLE
set failed 0
puts $report "Port groups of rx_lane at $corner, worst over the four instances (ns)"
puts $report [format "%-14s %7s %8s %8s %8s %8s %9s %9s" group budget alone flat taken "" "hold" "hold"]
puts $report [format "%-14s %7s %8s %8s %8s %8s %9s %9s" "" set setup setup outside lane alone flat]
foreach {name patterns direction budget} $groups {
    foreach key [list $name,max $name,min] {
        if {$alone($key) eq "" || $flat($key) eq ""} {
            puts $report "FAIL $name: no path through the group"
            incr failed
            continue
        }
    }
    if {$alone($name,max) eq "" || $flat($name,max) eq ""} {
        continue
    }
    set taken [expr {$budget + $alone($name,max) - $flat($name,max)}]
    puts $report [format "%-14s %7.3f %8.3f %8.3f %8.3f %8s %9.3f %9.3f" $name $budget \
        $alone($name,max) $flat($name,max) $taken $where($name,max) $alone($name,min) $flat($name,min)]
}
puts $report "port budgets at $corner: [expr {[llength $groups] / 4}] groups, $failed failed"
close $report
exit [expr {$failed > 0}]
