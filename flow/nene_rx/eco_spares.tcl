source flow/nene_rx/setup.tcl
source flow/lib/design.tcl
source flow/lib/pins.tcl
source flow/lib/spares.tcl
source flow/nene_rx/eco_patch.tcl
source flow/nene_rx/clock_tree.tcl
source flow/nene_rx/eco_keepout.tcl

set eco_dir $::env(ECO_DIR)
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

# KEEP-OUTS
# No new wire on met5 in the band of the H, from the partitions' north edge
# to the first met5 strap. Beside the H's own wires, three tracks each way
# stay free on its layer and the parallel ones, and the crossing layers keep
# off its footprint, so that the partition clock pins stay matched.
set met5 [$tech findLayer met5]
set lanes [insts_of_master $lane_master]
set lane_pins [lmap lane $lanes {$lane findITerm clk}]
set west_pin_x [lindex [iterm_center [lindex $lane_pins 0]] 0]
set east_pin_x [lindex [iterm_center [lindex $lane_pins end]] 0]
set band_bottom [[[lindex $lanes 0] getBBox] yMax]
set band_top ""
foreach net_name {VDD VSS} {
    foreach box [[lindex [[$block findNet $net_name] getSWires] 0] getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $met5 && [$box yMin] > $band_bottom
                && [eco_microns [$box xMin]] < $west_pin_x && [eco_microns [$box xMax]] > $east_pin_x
                && ($band_top eq "" || [$box yMin] < $band_top)} {
            set band_top [$box yMin]
        }
    }
}
set die [$block getDieArea]
set keepouts [list [odb::dbObstruction_create $block $met5 [$die xMin] $band_bottom [$die xMax] $band_top]]
lappend keepouts {*}[wire_keepouts $clock_branch_nets 3 5.0]
puts [format "eco: met5 kept out from %.2f to %.2f um, %d obstructions in all" [eco_microns $band_bottom] \
    [eco_microns $band_top] [llength $keepouts]]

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
set antenna_faults [check_antennas -report_file $reports/antenna_eco.rpt]
puts "eco: $antenna_faults nets break the antenna rules"
foreach obstruction $keepouts {
    odb::dbObstruction_destroy $obstruction
}

# TIMING ON EXTRACTED WIRES
foreach corner {slow fast} {
    extract_parasitics -ext_model_file [dict get $rc_rules $corner]
    write_spef $reports/eco_$corner.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner $reports/eco_$corner.spef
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
