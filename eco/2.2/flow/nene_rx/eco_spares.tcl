source flow/nene_rx/setup.tcl
source flow/lib/design.tcl
source flow/lib/pins.tcl
source flow/lib/spares.tcl
source flow/nene_rx/eco_patch.tcl
source flow/nene_rx/clock_tree.tcl

set eco_dir $::env(ECO_DIR)
set eco_layers met1-met4
set reports $eco_dir/reports
file mkdir $reports
load_clocked_stage final
set_routing_layers -signal $signal_layers -clock $clock_layers
source $::env(ROUTER_HOOKS)
source $::env(ECO_HOOKS)
use_extraction_rules [dict get $rc_rules slow]
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# START LAYOUT
# Every cell keeps its master and place, fill included.
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
set clock_trunk_nets {clk clk_trunk}
set clock_branch_nets {clk_west clk_east clk_west_middle clk_east_middle clk_lane0 clk_lane1 clk_lane2 clk_lane3}
proc clock_wire_lengths {} {
    lmap name [concat $::clock_trunk_nets $::clock_branch_nets] {
        set wire [[$::block findNet $name] getWire]
        expr {$wire eq "NULL" ? 0 : [$wire getLength]}
    }
}
set start_clock_wires [clock_wire_lengths]
proc report_clock_wires {step} {
    set kept 0
    foreach now [clock_wire_lengths] start $::start_clock_wires {
        if {$now == $start} {
            incr kept
        }
    }
    puts "eco: $kept of [llength $::start_clock_wires] clock trunk and H nets keep their wires after $step"
}

global_route -start_incremental

# PATCH
source $::env(ECO_PATCH)
set used_file [open $eco_dir/spares_used.list w]
puts $used_file [join [lsort $eco_used] \n]
close $used_file
puts "eco: [llength $eco_used] spares used, [dict size $eco_touched] nets touched"

# ROUTING
# Only the touched nets lose their wires. The clock trunk and H keep their
# layer ranges and are routed first in detailed routing, so that they give
# way last.
route_on_layers [get_nets $clock_trunk_nets] $trunk_layers
foreach name $clock_branch_nets {
    route_on_layers [get_nets $name] $branch_layers [expr {$detour_factor * [net_span [$block findNet $name]]}]
}
set rerouted 0
foreach name [dict keys $eco_touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "eco: $rerouted touched nets lose their wires"

# LAYERS
# The touched nets keep to met1 to met4, so none runs on met5 in the band of
# the H. Obstructions over the band, or on the tracks beside the H's wires,
# made the detailed router reroute eight of the H's ten nets.
foreach name [dict keys $eco_touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        route_on_layers [get_nets $name] $eco_layers
    }
}

foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
report_clock_wires "the global route"

# NEW PATHS AT GLOBAL ROUTE
# Slow corner on the router's estimates, to the new flops, the irq flop and
# the read data flops whose inputs changed
estimate_parasitics -global_routing
set new_ends {}
foreach gate {armed0 armed1 armed2 armed3 held status enable} {
    lappend new_ends {*}[get_pins -of_objects [get_cells [db_name [[dict get $eco_gates $gate] getName]]] \
        -filter "direction == input"]
}
foreach name {u_ctrl/u_regs/irq$_DFF_PN0_ u_ctrl/u_axi/s_axi_rdata[0]$_DFFE_PN0P_ u_ctrl/u_axi/s_axi_rdata[1]$_DFFE_PN0P_
        u_ctrl/u_axi/s_axi_rdata[4]$_DFFE_PN0P_} {
    lappend new_ends [get_pins [db_name $name]/D]
}
puts "eco: new paths at global route, slow corner"
report_checks -to $new_ends -path_delay max -group_path_count 6 -format end -corner slow
report_checks -to $new_ends -path_delay max -corner slow -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# DETAILED ROUTE
detailed_route_around [concat $clock_trunk_nets $clock_branch_nets] -output_drc $reports/route_drc_eco.rpt -verbose 1
report_clock_wires "the detailed route"
if {[clock_wire_lengths] ne $start_clock_wires} {
    error "eco: the detailed route changed the clock trunk or H"
}
set antenna_faults [check_antennas -report_file $reports/antenna_eco.rpt]
puts "eco: $antenna_faults nets break the antenna rules"

# TIMING ON EXTRACTED WIRES
foreach corner {slow fast} {
    extract_parasitics -ext_model_file [dict get $rc_rules $corner]
    write_spef $reports/eco_$corner.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner $reports/eco_$corner.spef
}
# The plan's bound on the slew of every pin of a touched net: the 0.75 ns
# limit less 10% for the difference between this extraction and sign-off's
set slew_bound 0.68
set touched_pins {}
foreach name [dict keys $eco_touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [string match clknet_* $name]} {
        continue
    }
    foreach iterm [$net getITerms] {
        lappend touched_pins [get_pins [db_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
    }
}
set over_bound {}
foreach pin $touched_pins {
    set slew [get_property $pin slew_max]
    if {$slew > 0.6} {
        lappend over_bound [list [get_full_name $pin] $slew]
    }
}
set over_bound [lsort -real -decreasing -index 1 $over_bound]
puts "eco: [llength $over_bound] pins of touched nets over 0.6 ns, bound $slew_bound ns"
foreach item $over_bound {
    puts [format "eco:   %-40s %.3f ns" {*}$item]
}
if {[llength $over_bound] && [lindex $over_bound 0 1] > $slew_bound} {
    error "eco: a touched net's slew is over the bound"
}
puts "eco: new paths on extracted wires"
report_checks -to $new_ends -path_delay max -corner slow -format end -group_path_count 6
report_checks -to $new_ends -path_delay min -corner fast -format end -group_path_count 6
report_checks -to $new_ends -path_delay min -corner fast -fields {slew cap} -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# NOTHING ADDED OR MOVED
set added 0
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        incr added
    } elseif {[dict get $start_cells $name] ne [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
        incr changed
    }
}
set removed [expr {[dict size $start_cells] - ([llength [$block getInsts]] - $added)}]
puts "eco: $added cells added, $removed removed, $changed moved or resized"
if {$added || $removed || $changed} {
    error "eco: the change is not in metal alone"
}

set build_dir $eco_dir
save_stage final
exit
