source $::env(SETUP)
source flow/lib/design.tcl
source flow/lib/pins.tcl
source flow/lib/scan.tcl

read_db $::env(DB)

# MACRO MIRRORED IN PLACE
set stats_ram [lindex [insts_of_master $stats_macro] 0]
set location [$stats_ram getLocation]
$stats_ram setPlacementStatus PLACED
$stats_ram setOrient MX
$stats_ram setLocation {*}$location
$stats_ram setPlacementStatus FIRM

# FRONT-END PIN ON THE NORTH EDGE
lassign [die_box] lx ly ux uy
place_pin -pin_name fe_data\[5\] -layer $pin_layer -location [list [expr {$ux - 30}] $uy] \
    -force_to_die_boundary

# BUFFER IN THE HALO
set row_y [lsort -integer [lmap row [[ord::get_db_block] getRows] {[$row getBBox] yMin}]]
set halo_y [lsearch -inline -integer -sorted -bisect $row_y [[$stats_ram getBBox] yMax]]
set buffer [lindex [insts_of_master sky130_fd_sc_hd__buf_2] 0]
$buffer setLocation [expr {[[$stats_ram getBBox] xMin] - round(10 * [dbu])}] $halo_y

# BROKEN CHAIN
set flop [lindex [lsort -command compare_names [scan_flops]] 100]
[$flop findITerm SCD] disconnect

write_db $::env(BAD_DB)
exit
