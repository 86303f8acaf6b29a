source flow/nene_rx/setup.tcl
source flow/lib/design.tcl
source flow/lib/scan.tcl

set eco_dir $::env(ECO_DIR)
set reports $eco_dir/reports
file mkdir $reports
load_clocked_stage final
set_routing_layers -signal $signal_layers -clock $clock_layers
source $::env(ROUTER_HOOKS)
source $::env(ECO_HOOKS)
source flow/lib/pins.tcl
source flow/nene_rx/eco_keepout.tcl
source flow/nene_rx/clock_tree.tcl
use_extraction_rules [dict get $rc_rules slow]
set db [ord::get_db]
set block [ord::get_db_block]

# START DATABASE
# Every cell of the routed layout keeps its place. The ones that the edits
# leave are locked from the first legalization to the end of the repair, so
# only new cells move.
set start_cells {}
set start_places {}
foreach inst [$block getInsts] {
    if {![string match FILLER* [$inst getName]]} {
        dict set start_cells [$inst getName] [$inst getPlacementStatus]
        dict set start_places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    }
}
# Wire length of the clock trunk and H as the top's route left them
proc clock_wires {} {
    set lengths {}
    foreach name {clk clk_trunk clk_west clk_east clk_west_middle clk_east_middle clk_lane0 clk_lane1 clk_lane2
            clk_lane3} {
        set wire [[$::block findNet $name] getWire]
        lappend lengths [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
    }
    return $lengths
}

proc report_clock_wires {step} {
    set kept 0
    foreach now [clock_wires] start $::start_clock_wires {
        if {$now == $start} {
            incr kept
        }
    }
    puts "eco: $kept of [llength $::start_clock_wires] clock trunk and H nets keep their wires after $step"
}

set start_clock_wires [clock_wires]
remove_fillers
global_route -start_incremental

# NETLIST EDITS
# The patch names the routed netlist's nets and cells. Every net whose pins
# change is rerouted.
set touched {}

proc eco_net {name} {
    odb::dbNet_create $::block $name
    dict set ::touched $name 1
}

proc eco_inst {name master} {
    if {[regexp $::plain_flop_pattern $master -> base]} {
        set master sky130_fd_sc_hd__s$base
    }
    set cell [$::db findMaster $master]
    if {$cell eq "NULL"} {
        error "no master $master for $name"
    }
    # The flat layout keeps the hierarchy in its names with escapes, and an
    # unescaped slash would read as a level in the DEF and the parasitics.
    odb::dbInst_create $::block $cell [string map {/ \\/ [ \\[ ] \\]} $name]
}

proc eco_pin {inst pin} {
    set instance [$::block findInst $inst]
    if {$instance eq "NULL"} {
        error "no instance $inst"
    }
    set iterm [$instance findITerm $pin]
    if {$iterm eq "NULL"} {
        error "no pin $inst/$pin"
    }
    return $iterm
}

proc eco_disconnect {inst pin} {
    set iterm [eco_pin $inst $pin]
    dict set ::touched [[$iterm getNet] getName] 1
    $iterm disconnect
}

proc eco_connect {inst pin net_name} {
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} {
        error "no net $net_name"
    }
    [eco_pin $inst $pin] connect $net
    dict set ::touched $net_name 1
}

proc eco_remove {inst} {
    set instance [$::block findInst $inst]
    foreach iterm [$instance getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set ::touched [$net getName] 1
        }
    }
    odb::dbInst_destroy $instance
}

source $::env(ECO_PATCH)

set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
        lappend new_cells $inst
    }
}
set new_flops {}
foreach inst $new_cells {
    if {[$inst findITerm SCD] ne "NULL"} {
        lappend new_flops $inst
    }
}
set new_flops [lsort -command compare_names $new_flops]
puts "eco: [llength $new_cells] cells added, [llength $new_flops] of them flops"

# SCAN
# The new flops join the chain of an engine flop of the start layout, just
# ahead of it, and take its scan enable.
set anchor NULL
foreach inst [lsort -command compare_names [$block getInsts]] {
    if {[dict exists $start_cells [$inst getName]] && [string match $::env(ECO_SCAN_ANCHOR) [string map {\\ {}} [$inst getName]]]
            && [$inst findITerm SCD] ne "NULL"} {
        set anchor $inst
        break
    }
}
if {$anchor eq "NULL"} {
    error "no scan flop matches $::env(ECO_SCAN_ANCHOR)"
}
set chain_net [[$anchor findITerm SCD] getNet]
set enable_net [[$anchor findITerm SCE] getNet]
dict set touched [$chain_net getName] 1
dict set touched [$enable_net getName] 1
[$anchor findITerm SCD] disconnect
set previous $chain_net
foreach inst $new_flops {
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $enable_net
    set previous [[$inst findITerm Q] getNet]
    dict set touched [$previous getName] 1
}
[$anchor findITerm SCD] connect $previous
puts "eco: [llength $new_flops] flops stitched ahead of [$anchor getName]"

# Nets left with no pin at all go
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
    }
}
global_connect

# PLACEMENT OF THE NEW CELLS
# Each new cell starts at the mean of the cells it connects to, a few rounds,
# and the legalizer then finds the nearest free sites. Clock and scan enable
# are left out of the means, since the new flops get drivers of their own.
set placed [dict create]
foreach round {1 2 3 4 5 6} {
    foreach inst $new_cells {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net getName] eq [$enable_net getName]} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} {
                    continue
                }
                if {[dict exists $start_cells [$neighbour getName]] || [dict exists $placed [$neighbour getName]]} {
                    lassign [inst_center $neighbour] x y
                    incr sum_x $x
                    incr sum_y $y
                    incr count
                }
            }
        }
        if {$count > 0} {
            $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            $inst setPlacementStatus PLACED
            dict set placed [$inst getName] 1
        }
    }
}
foreach inst $new_cells {
    if {![dict exists $placed [$inst getName]]} {
        error "[$inst getName] connects to no placed cell"
    }
}

# CLOCK AND SCAN ENABLE OF THE NEW FLOPS
# On the anchor's nets the new flops would break the clock slew limit of its
# leaf, and the enable, a constant in the constraints, is never buffered by
# the repair. The flops are taken in groups along x, and each group gets a
# copy of the leaf's buffer, fed from the same net so that its flops see
# about the same insertion delay, and a buffer on the enable.
set group_size 12
set scan_enable_buffer sky130_fd_sc_hd__buf_4
set leaf_net [[$anchor findITerm CLK] getNet]
set leaf_buffer [[$leaf_net getFirstOutput] getInst]
if {[$leaf_buffer findITerm A] eq "NULL" || [$leaf_buffer findITerm X] eq "NULL"} {
    error "the leaf of [$anchor getName] is driven by [$leaf_buffer getName], not a buffer"
}
set leaf_input [[$leaf_buffer findITerm A] getNet]
dict set touched [$leaf_input getName] 1
dict set touched [$leaf_net getName] 1

proc x_of {inst} {
    return [lindex [inst_center $inst] 0]
}
set by_x [lsort -command {apply {{a b} {expr {[x_of $a] - [x_of $b]}}}} $new_flops]
set groups [expr {([llength $by_x] + $group_size - 1) / $group_size}]
for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $by_x [expr {$group * $group_size}] [expr {$group * $group_size + $group_size - 1}]]
    set clock_buffer [odb::dbInst_create $block [$leaf_buffer getMaster] eco_clock_leaf_buffer_$group]
    set clock_leaf [odb::dbNet_create $block eco_clock_leaf_$group]
    $clock_leaf setSigType CLOCK
    [$clock_buffer findITerm A] connect $leaf_input
    [$clock_buffer findITerm X] connect $clock_leaf
    set enable_buffer [odb::dbInst_create $block [$db findMaster $scan_enable_buffer] eco_scan_enable_buffer_$group]
    set enable_branch [odb::dbNet_create $block eco_scan_enable_$group]
    [$enable_buffer findITerm A] connect $enable_net
    [$enable_buffer findITerm X] connect $enable_branch
    dict set touched [$clock_leaf getName] 1
    dict set touched [$enable_branch getName] 1

    set sum_x 0
    set sum_y 0
    foreach inst $members {
        [$inst findITerm CLK] disconnect
        [$inst findITerm CLK] connect $clock_leaf
        [$inst findITerm SCE] disconnect
        [$inst findITerm SCE] connect $enable_branch
        lassign [inst_center $inst] x y
        incr sum_x $x
        incr sum_y $y
    }
    foreach buffer [list $clock_buffer $enable_buffer] {
        $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
        $buffer setPlacementStatus PLACED
        lappend new_cells $buffer
    }
}
puts "eco: [[$leaf_buffer getMaster] getName] copied $groups times for the new flops' clock"

proc lock_start_cells {} {
    foreach inst [$::block getInsts] {
        if {[dict exists $::start_cells [$inst getName]] && ![[$inst getMaster] isBlock]} {
            $inst setPlacementStatus LOCKED
        }
    }
}

proc unlock_start_cells {} {
    foreach inst [$::block getInsts] {
        if {[dict exists $::start_cells [$inst getName]] && ![[$inst getMaster] isBlock]} {
            $inst setPlacementStatus [dict get $::start_cells [$inst getName]]
        }
    }
}

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding -right $conb_padding
lock_start_cells
detailed_placement

# REPAIR OF THE NEW NETS
# The new cone spans the engine and the four lane interface banks, so its
# long nets need buffers and sizes. Start cells and the nets that the patch
# leaves alone are kept out of reach of the repair, and the estimate is
# taken from placement, since the start nets carry detailed wires that a
# global-route estimate misreads.
proc protect_start {on} {
    foreach inst [$::block getInsts] {
        if {[dict exists $::start_cells [$inst getName]]} {
            $inst setDoNotTouch $on
        }
    }
    protect_start_nets $on
}

proc protect_start_nets {on} {
    foreach net [$::block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && ![dict exists $::touched [$net getName]]} {
            set new_pin 0
            foreach iterm [$net getITerms] {
                if {![dict exists $::start_cells [[$iterm getInst] getName]]} {
                    set new_pin 1
                    break
                }
            }
            if {!$new_pin} {
                $net setDoNotTouch $on
            }
        }
    }
}

set eco_setup_margin 0.3
# Just under 0: with the start nets open to it, a hold margin has the
# repair pad hundreds of the start layout's narrow hold paths, which
# sign-off passes as they are.
set eco_hold_margin -0.001
set eco_repair_rounds 3
protect_start 1
estimate_parasitics -placement
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $eco_setup_margin
detailed_placement

set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
        lappend new_cells $inst
    }
}
puts "eco: [llength $new_cells] cells added after the repair of the new nets"

# ROUTING
# Only the touched nets lose their wires. The router keeps the rest, though
# it may move a neighbour's wire to make room. The clock trunk and H keep the
# layer ranges of the top's route and their wires, which are fixed while the
# ECO routes and repairs: left free, six of the ten were routed anew around
# the new cells.
set clock_trunk_nets {clk clk_trunk}
set clock_branch_nets {clk_west clk_east clk_west_middle clk_east_middle clk_lane0 clk_lane1 clk_lane2 clk_lane3}
route_on_layers [get_nets $clock_trunk_nets] $trunk_layers
foreach name $clock_branch_nets {
    route_on_layers [get_nets $name] $branch_layers [expr {$detour_factor * [net_span [$block findNet $name]]}]
}
foreach name [concat $clock_trunk_nets $clock_branch_nets] {
    [$block findNet $name] setWireType FIXED
}
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] 1
            }
        }
    }
}
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "eco: $rerouted nets lose their wires, [dict size $touched] nets touched"

# The branches of the H carry no margin for load, since the four partition
# clock pins must arrive within 0.1 ns of each other. The ECO's wires and
# the neighbours that it moves are kept off the tracks beside each branch
# wire, three pitches each way, and off its footprint on the layers that
# cross it, until the repair after routing is done.
set keepout_pitches 3
set branch_keepouts [wire_keepouts $clock_branch_nets $keepout_pitches 5.0]
puts "eco: [llength $branch_keepouts] obstructions beside the clock branches"
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
report_clock_wires "the global route"

# Antennas are mended on the detailed wires alone, since a repair on global
# routes would reroute start nets as well.
detailed_route_around [concat $clock_trunk_nets $clock_branch_nets] -output_drc $reports/route_drc_eco.rpt -verbose 1
report_clock_wires "the detailed route"
for {set round 0} {$round < 3 && [check_antennas -report_file $reports/antenna_eco.rpt] > 0} {incr round} {
    repair_antennas $diode_cell -ratio_margin $antenna_margin
    detailed_placement
    detailed_route_around [concat $clock_trunk_nets $clock_branch_nets] -output_drc $reports/route_drc_eco.rpt -verbose 1
}
check_antennas -report_file $reports/antenna_eco.rpt

# REPAIR AFTER ROUTING
# On extracted parasitics, with the start cells still out of reach and
# locked, so that slew and hold are mended by new buffers alone. The start
# nets are open to it now, since the new wires beside them add load that the
# extraction sees.
# Nine tie cells of the start layout abut other cells, as the flow left them,
# and a padding check on them would undo every round, so the padding is off.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
protect_start_nets 0
# Slew is mended 10% under its limit, since sign-off's extraction read a
# long ECO net 3.5% slower than the stage's own (0.763 ns against 0.737).
set eco_slew_margin 10
repair_routed_layout $eco_setup_margin $eco_hold_margin $eco_repair_rounds [concat $clock_trunk_nets $clock_branch_nets] \
    $eco_slew_margin
report_clock_wires "the repair"
foreach name [concat $clock_trunk_nets $clock_branch_nets] {
    [$block findNet $name] setWireType ROUTED
}
foreach obstruction $branch_keepouts {
    odb::dbObstruction_destroy $obstruction
}
unlock_start_cells
protect_start 0

# TIMING AFTER ROUTING
# Each corner with its own extraction rules, as sign-off reads them
foreach corner {slow fast} {
    extract_parasitics -ext_model_file [dict get $rc_rules $corner]
    write_spef $reports/eco_$corner.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner $reports/eco_$corner.spef
}
puts "eco: setup at slow"
report_checks -path_delay max -corner slow -format slack_only
puts "eco: hold at fast"
report_checks -path_delay min -corner fast -format slack_only
report_tns

set added 0
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        incr added
    } elseif {[dict get $start_places $name] ne [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
        incr changed
    }
}
puts "eco: $added cells added in all, $changed start cells moved or resized"

# FILL
filler_placement $fill_cells
global_connect
check_placement

set build_dir $eco_dir
save_stage final
exit
