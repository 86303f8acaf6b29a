source $::env(SETUP)
source flow/lib/design.tcl
source flow/lib/pins.tcl
source flow/lib/spares.tcl
source flow/top/clock_tree.tcl

load_stage 2_3_place_detail
set_routing_layers -signal $signal_layers -clock $clock_layers
source $::env(ROUTER_HOOKS)
use_extraction_rules [dict get $rc_rules slow]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding -right $conb_padding
set block [ord::get_db_block]

set lanes [insts_of_master $lane_master]
set lane_pins [lmap lane $lanes {$lane findITerm clk}]
set lane_top [microns [[[lindex $lanes 0] getBBox] yMax]]
set channel_x [expr {([microns [[[lindex $lanes 1] getBBox] xMax]] \
    + [microns [[[lindex $lanes 2] getBBox] xMin]]) / 2}]
set trunk_top [expr {$lane_top + 1.5 * $row_height}]
set clk_net [[$block findBTerm clk] getNet]

# CLOCK DOMAINS OF THE TOP
# The root gates stand on the trunk. The register groups' gates are sinks of
# the tree that clocks them, each with a tree of its own below it.
set gates [root_gates]
set core_sinks {}
foreach iterm [$clk_net getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getName] eq $lane_master} {
        continue
    }
    if {[lsearch -exact $gates [$iterm getInst]] < 0} {
        lappend core_sinks $iterm
    }
}

# TRUNK
# One buffer at the clk pin drives the trunk up the channel between u_lane1
# and u_lane2 to the row above the partitions.
set trunk [add_clock_buffer clk_trunk $trunk_buffer $clk_net {} $channel_x \
    [expr {$core_margin_y + 1.5 * $row_height}]]
set trunk_net [output_net $trunk]

# BRANCHES
# An H over the partition row: one buffer each way, a repeater halfway, and
# at the channel between a pair of partitions one buffer to each partition's
# clk pin, so the four paths have the same cells and the same lengths.
# The pair's buffers stand just outside the channel, each over its own
# partition, because the channel's met5 strap leaves a single met5 track
# there, which the middle branch needs to cross it. The east half is the
# mirror image of the west, and legalization keeps the buffers where they are
# put. The branch and middle buffers have their outputs on the outer side
# and the pair's buffers on the inner side, so that no branch runs over the
# pin where the next one leaves a buffer.
set branches {}
set buffer_master [[ord::get_db] findMaster $trunk_buffer]
set spans [fixed_spans [expr {round($trunk_top * [dbu]) - [$buffer_master getHeight] / 2}]]
foreach side {west east} pair {{0 1} {2 3}} offset {-1 1} outward {MY R0} inward {R0 MY} {
    set loads [lmap k $pair {lindex $lane_pins $k}]
    lassign [lmap k $pair {lindex $lanes $k}] pair_west pair_east
    set pair_channel [microns [expr {[[$pair_east getBBox] xMin] - [[$pair_west getBBox] xMax]}]]
    set pair_offset [expr {$pair_channel / 2 + $site_width + [microns [$buffer_master getWidth]] / 2}]
    set branch_x [expr {$channel_x + $offset * $branch_spacing}]
    set branch [add_clock_buffer clk_$side $trunk_buffer $trunk_net $loads $branch_x $trunk_top]
    lappend branches $branch
    set pair_x [expr {([lindex [iterm_center [lindex $loads 0]] 0] \
        + [lindex [iterm_center [lindex $loads 1]] 0]) / 2}]
    set middle [add_clock_buffer clk_${side}_middle $trunk_buffer [output_net $branch] {} \
        [expr {($branch_x + $pair_x) / 2}] $trunk_top]
    lappend spans [fix_in_row $branch $outward $spans] [fix_in_row $middle $outward $spans]
    foreach k $pair lane_side {-1 1} {
        set buffer [add_clock_buffer clk_lane$k $trunk_buffer [output_net $middle] \
            [list [lindex $lane_pins $k]] [expr {$pair_x + $lane_side * $pair_offset}] $trunk_top]
        lappend spans [fix_in_row $buffer $inward $spans]
    }
}
set trunk_nets [list $clk_net]
foreach name {trunk west east west_middle east_middle lane0 lane1 lane2 lane3} {
    lappend trunk_nets [$block findNet clk_$name]
}

# Double width and spacing on the trunk and branches, but not on met5, whose
# own rule is wider already. Doubled there, one branch would fill the band
# over the partitions that holds two.
create_ndr -name clock_trunk -width {li1:met4 *2 met5 *1} -spacing {li1:met4 *2 met5 *1}
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

# ROOTS OF THE TOP'S OWN TREES
# The free registers hang on one root buffer and the three gates stand
# beside it, all on the trunk's top end.
set core_root [add_clock_buffer clk_core $clock_root_buffer $trunk_net $core_sinks $channel_x \
    [expr {$trunk_top + 2 * $row_height}]]
set i 0
foreach gate $gates {
    place_at $gate [expr {$channel_x + ($i - 1) * $branch_spacing}] [expr {$trunk_top + 4 * $row_height}]
    incr i
}

# MACRO CLOCK PINS
# The tree builder gives macros a tree of their own, clocked well ahead of the
# registers, so the line buffers' clock pins come off the line clock here and
# get buffers of their own beside the nearest leaves once the tree stands.
set macro_pins {}
foreach macro [insts_of_master $linebuf_macro] {
    foreach pin {clk0 clk1} {
        set iterm [$macro findITerm $pin]
        lappend macro_pins $iterm [$iterm getNet]
        $iterm disconnect
    }
}

# FORWARDED CLOCK
# The buffer that drives s_axi_aclk stands at the west edge, far from the
# AXI gate. It is kept out of the tree too and gets a line of repeaters of
# its own from the gate once the tree stands.
set forward [[$block findInst $forward_buffer] findITerm A]
set axi_clock_net [$forward getNet]
$forward disconnect

# TREES
# The trunk and branches are kept from the tree builder, and every net laid
# here from repair once the trees stand.
proc hold_nets {nets value} {
    foreach net $nets {
        $net setDoNotTouch $value
    }
}

# The rows between each partition and its bank are kept from the trees while
# they are built and balanced. Extraction finds about 40% more capacitance
# than the placement estimate on a clock net that runs there, and about 5%
# more above the banks, so a tree branch laid there came up to 0.45 ns late
# after routing, more than the balance could foresee.
foreach lane $lanes {
    set box [$lane getBBox]
    odb::dbBlockage_create $block [$box xMin] [$box yMax] [$box xMax] \
        [expr {[$box yMax] + round($bank_gap_rows * $row_height * [dbu])}]
}
global_connect
detailed_placement
hold_nets $trunk_nets 1
# The register groups' trees are built first, so that the trees above them
# are balanced to the registers behind each gate and not to the gate's pin.
set group_nets [lmap gate [group_gates] {[[$gate findITerm GCLK] getNet] getName}]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -clk_nets $group_nets \
    -max_slew $clock_slew -no_tree_balance
set tree_nets [list clk_core]
foreach gate $gates {
    lappend tree_nets [[[$gate findITerm GCLK] getNet] getName]
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -clk_nets $tree_nets \
    -max_slew $clock_slew -no_tree_balance
set_propagated_clock [all_clocks]
hold_spare_flops
set i 0
foreach {iterm net} $macro_pins {
    hang_on_leaf clk_macro_$i $iterm $net
    incr i
}
estimate_parasitics -placement

# BALANCE
# The top's trees are delayed at their roots to the partitions' mean register
# arrival, the pin arrival plus the insertion delay that the partition's
# view gives, plus the route lead. Routing adds delay to the H and to the
# top's own trees by different amounts, and the lead is what the H gains on
# the trees, as measured on a routed layout. Only a top tree later than the
# mean plus the lead delays the branches, within the budget to the partition
# pins: a tree inside the lead reaches its target unaided, and a delay cell
# on the branches moves the partitions and every top tree later by a whole
# cell.
hold_nets $trunk_nets 0
set lane_view $lane_dir/${lane_master}_slow.lib
proc lane_register_mean {pins view} {
    set total 0.0
    foreach pin $pins {
        lassign [view_latency $view clk [late_slew $pin]] least greatest
        set total [expr {$total + [late_arrival $pin] + ($least + $greatest) / 2}]
    }
    return [expr {$total / [llength $pins]}]
}
set target [lane_register_mean $lane_pins $lane_view]
set roots [dict create core [$core_root findITerm A]]
foreach gate $gates {
    regexp {u_([a-z]+)_gate} [$gate getName] -> name
    dict set roots $name [$gate findITerm CLK]
}
dict for {name input} $roots {
    set mean($name) [mean_arrival [clock_sinks [output_net [$input getInst]]]]
}
set latest [tcl::mathfunc::max {*}[lmap name [dict keys $roots] {set mean($name)}]]
set lane_room [expr {$lane_budget - [tcl::mathfunc::max {*}[lmap pin $lane_pins {late_arrival $pin}]]}]
set lane_delay [expr {min($latest - $target - $route_lead, $lane_room)}]
if {$lane_delay > 0} {
    foreach branch $branches {
        set input [$branch findITerm A]
        lassign [iterm_center $input] x y
        set branch_target [expr {[late_arrival $input] + $lane_delay}]
        delay_to [[output_net $branch] getName]_delay $delay_cell $input $branch_target $x $y
    }
    set target [lane_register_mean $lane_pins $lane_view]
}
dict for {name input} $roots {
    lassign [iterm_center $input] x y
    set root_target [expr {[late_arrival $input] + $target + $route_lead - $mean($name)}]
    delay_to clk_${name}_delay $delay_cell $input $root_target $x $y
}

# FORWARDED CLOCK LINE
# The s_axi_ ports are timed from the s_axi_aclk pin, so the line gets the
# repeaters that bring the pin level with the mean of the AXI registers. No
# repeater drives more than forward_reach of it, since a single one left a
# 2.6 mm run at 1.5 ns of slew.
repeat_to clk_forward $trunk_buffer $axi_clock_net $forward [get_ports $forward_port] \
    [clock_sinks $axi_clock_net] $forward_reach

global_connect
detailed_placement
set own_nets {}
foreach net [$block getNets] {
    if {[string match clk_* [$net getName]]} {
        lappend own_nets $net
    }
}
hold_nets $own_nets 1
estimate_parasitics -placement
report_clock_balance $lanes $lane_view $roots $forward_port

# PORT BUDGETS FROM THE TREE
# The port delays count from the registers' mean clock arrival, which the
# constraints can only find once the tree exists, so they are read again.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Reading the constraints sets the platform's wire values again, which would
# time the repairs below on met1 for every signal wire.
use_extraction_rules [dict get $rc_rules slow]
add_shift_input_hold [get_ports -filter "direction == input" $shift_hold_ports]

# TIMING REPAIR
# Hold is repaired with scan_en free, so the shift paths between neighbours
# on a chain get their delay too. Setup keeps it at 0, since shift runs at
# 40 ns. Hold is timed on wires estimated with the fast corner's rules, as
# sign-off extracts that corner. With the slow rules the top's long clock
# wires came about 0.2 ns late at ff against the partitions' own trees, and
# the hops from the lanes and the fe_ outputs were padded for nothing.
estimate_parasitics -placement
repair_timing -setup
use_extraction_rules [dict get $rc_rules fast]
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_hold_missed $hold_margin $hold_beyond
set_case_analysis 0 [get_ports scan_en]
use_extraction_rules [dict get $rc_rules slow]
detailed_placement
foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
}
check_placement

save_stage 3_clock
exit
