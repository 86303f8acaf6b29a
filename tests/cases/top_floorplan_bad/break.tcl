source $::env(SETUP)
source flow/lib/design.tcl
source flow/lib/pins.tcl
source flow/lib/scan.tcl

read_db $::env(DB)
set block [ord::get_db_block]
set lane_pitch [expr {round(([microns [[[$block findInst u_lane1] getBBox] xMin]] \
    - [microns [[[$block findInst u_lane0] getBBox] xMin]]) * [dbu])}]

# BANK OVER THE WRONG LANE
# Every cell of u_lane_if2 moves one lane pitch west, into the strip over u_lane1.
foreach inst [$block getInsts] {
    if {[string match u_lane_if2/* [string map {\\ {}} [$inst getName]]]} {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x - $lane_pitch}] $y
    }
}

# RETIMING FLOP BACK IN ITS BANK
# One scan retiming flop of u_lane_if3 moves three lane pitches east, over its lane.
set flop [$block findInst [lindex [lsort [retiming_flops]] end]]
lassign [$flop getLocation] x y
$flop setLocation [expr {$x + 3 * $lane_pitch}] $y

# LINE BUFFER MIRRORED IN PLACE
set linebuf [$block findInst u_linebuf1/u_ram]
set location [$linebuf getLocation]
$linebuf setPlacementStatus PLACED
$linebuf setOrient MX
$linebuf setLocation {*}$location
$linebuf setPlacementStatus FIRM

# LANE OFF ITS PITCH
# u_lane3 moves 10 um east, widening the channel beside it.
set lane [$block findInst u_lane3]
lassign [$lane getLocation] x y
$lane setPlacementStatus PLACED
$lane setLocation [expr {$x + round(10 * [dbu])}] $y
$lane setPlacementStatus FIRM

# LINE OUTPUT ON THE WEST EDGE
lassign [die_box] lx ly ux uy
place_pin -pin_name ol_sol -layer $side_pin_layer -location [list $lx [expr {$uy - 40}]] \
    -force_to_die_boundary

write_db $::env(BAD_DB)
exit
