source flow/lib/spares.tcl

read_db $::env(DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set rows {}
foreach inst [$block getInsts] {
    if {[is_spare $inst]} {
        lassign [$inst getLocation] x y
        lappend rows [format "%s\t%s\t%.3f\t%.3f\t%s" [$inst getName] [[$inst getMaster] getName] \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient]]
    }
}
if {[llength $rows] == 0} {
    error "no spare cells in $::env(DB)"
}
set out [open $::env(LIST) w]
puts $out "# Spare cells of [$block getName], written by scripts/handoff/spares.tcl from the routed database."
puts $out "# Location is the lower left corner in um; inputs are tied to the cluster's tie cell (LO)."
puts $out "instance\tcell\tx_um\ty_um\torientation"
puts $out [join [lsort $rows] \n]
close $out
puts "spares: [llength $rows] cells listed in $::env(LIST)"
