source $::env(SETUP)
source flow/lib/design.tcl
source flow/lib/pins.tcl
source flow/top/clock_tree.tcl

# One corner a session, since a generated clock's latency mixes the corners
# of one session, and s_axi_aclk is judged by its own.
set corner $::env(CORNER)
set corner_libs [dict create $corner [dict get $view_libs $corner]]
load_clocked_stage final
extract_parasitics -ext_model_file [dict get $rc_rules $corner] -for_timing
set block [ord::get_db_block]

set roots [dict create core [[[net_driver [$block findNet clk_core]] getInst] findITerm A]]
foreach gate [root_gates] {
    regexp {u_([a-z]+)_gate} [$gate getName] -> name
    dict set roots $name [$gate findITerm CLK]
}
puts "clock: corner $corner"
report_clock_balance [insts_of_master $lane_master] $lane_dir/${lane_master}_$corner.lib $roots $forward_port

set slews {}
foreach name [dict keys $roots] {
    foreach sink [clock_sinks [output_net [[dict get $roots $name] getInst]]] {
        lappend slews [late_slew $sink]
    }
}
puts "clock: slew at the top's clock pins [spread $slews] ns"
exit
