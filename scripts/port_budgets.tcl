source scripts/flat_design.tcl

# The outside delay that the top really takes on each group of partition
# ports, read as the budget of the partition's constraints plus the slack
# that the flat design loses against the partition alone on that group. A
# group fails where that is more than its budget.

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

proc note {line} {
    puts $line
    puts $::report $line
}

proc finish {} {
    note "port budgets in $::mode at $::corner: $::checked items, $::failed failed"
    close $::report
    exit [expr {$::failed > 0}]
}

set corner $::env(CORNER)
set mode $::env(MODE)
set report [open $::env(REPORT) w]
set checked 1
set failed 0
set missing [missing_inputs {LIBS LANE_NETLIST LANE_SPEF LANE_SDC TOP_NETLIST TOP_SPEF TOP_SDC}]
if {[llength $missing]} {
    note "FAIL inputs: missing [join $missing {, }]"
    incr failed
    finish
}
note "PASS inputs: netlists, parasitics and $mode constraints of both levels"
read_netlists

# PORT GROUPS
# name, pin patterns, and whether the group is judged in each mode. In shift
# only the chains carry data, so only the scan groups are judged there.
set groups {
    fe_inputs     {fe_data* fe_err*}                                        func
    fe_outputs    {fe_dfe_tap* fe_slicer_ref* fe_ctle* fe_pi_code*}         func
    north_inputs  {cfg_* ctl_* es_freeze es_offset* es_start es_clear es_step* es_dwell* es_rd_req es_rd_addr* rst_n}
                                                                            func
    north_outputs {lk_* sts_* es_busy es_done es_rd_valid es_rd_data*}      func
    scan_inputs   {scan_in*}                                                {func shift}
    scan_outputs  {scan_out*}                                               {func shift}
}

# PARTITION ALONE
link_design $::env(LANE_DESIGN)
read_spef $::env(LANE_SPEF)
read_sdc $::env(LANE_SDC)
set_propagated_clock [all_clocks]

# BUDGETS
# Each group's budget is the outside delay that the partition's constraints
# give its ports (the budget set of the product's partition), as written back
# by the timer, and every port of a group must have the same.
set written $::env(REPORT).sdc
write_sdc -no_timestamp $written
set channel [open $written]
set port_delays [dict create]
foreach line [split [read $channel] \n] {
    if {[regexp {^set_(input|output)_delay (\S+) .*-max .*\[get_ports \{([^\}]+)\}\]$} $line -> direction value port]} {
        dict lappend port_delays $port [format %.3f $value]
    }
}
close $channel
file delete $written
set judged {}
foreach {name patterns modes} $groups {
    if {$mode ni $modes} {
        continue
    }
    set values {}
    foreach port [get_ports $patterns] {
        set port_name [get_full_name $port]
        lappend values {*}[expr {[dict exists $port_delays $port_name] ? [dict get $port_delays $port_name] : "none"}]
    }
    set values [lsort -unique $values]
    if {[llength $values] != 1 || $values eq "none"} {
        incr checked
        incr failed
        note "FAIL ${name}_budget: outside delays [join $values {, }] in $::env(LANE_SDC), one expected"
        continue
    }
    lappend judged $name $patterns $values
}
foreach {name patterns budget} $judged {
    set pins [get_ports $patterns]
    set alone($name,max) [worst_through $pins max]
    set alone($name,min) [worst_through $pins min]
}

# FLAT DESIGN
set lanes [link_flat]
foreach {name patterns budget} $judged {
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
set line_format "%-14s %7s %8s %8s %8s %8s %9s %9s"
note "Port groups of $::env(LANE_DESIGN) in $mode at $corner, worst over the [llength $lanes] instances (ns)"
note [format $line_format group budget alone flat taken "" hold hold]
note [format $line_format "" "" setup setup outside lane alone flat]
set verdicts {}
foreach {name patterns budget} $judged {
    incr checked
    if {"" in [list $alone($name,max) $flat($name,max) $alone($name,min) $flat($name,min)]} {
        incr failed
        lappend verdicts "FAIL $name: no path through the group, alone or flat"
        continue
    }
    set taken [expr {$budget + $alone($name,max) - $flat($name,max)}]
    note [format "%-14s %7.3f %8.3f %8.3f %8.3f %8s %9.3f %9.3f" $name $budget \
        $alone($name,max) $flat($name,max) $taken $where($name,max) $alone($name,min) $flat($name,min)]
    set detail [format "the top takes %.3f ns at %s, budget %.3f ns" $taken $where($name,max) $budget]
    if {$taken > $budget} {
        incr failed
        lappend verdicts "FAIL $name: $detail"
    } else {
        lappend verdicts "PASS $name: $detail"
    }
}
note ""
foreach line $verdicts {
    note $line
}
finish
