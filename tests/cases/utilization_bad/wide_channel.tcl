foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# u_lane2 moves west until its channel to u_lane3 is 40 um wide.
set west [$block findInst u_lane2]
set east [$block findInst u_lane3]
set shift [expr {[[$east getBBox] xMin] - round(40.0 * $dbu) - [[$west getBBox] xMax]}]
lassign [$west getLocation] x y
$west setPlacementStatus PLACED
$west setLocation [expr {$x + $shift}] $y
$west setPlacementStatus FIRM

write_def $::env(BAD_DEF)
exit
