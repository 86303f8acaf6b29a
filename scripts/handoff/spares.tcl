source flow/lib/spares.tcl

set used_spares [expr {[info exists ::env(SPARES_USED)] ? $::env(SPARES_USED) : ""}]
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set rows {}
foreach inst [$block getInsts] {
    if {[is_spare $inst]} {
        lassign [$inst getLocation] x y
        lappend rows [format "%s\t%s\t%.3f\t%.3f\t%s\t%s" [$inst getName] [[$inst getMaster] getName] \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient] \
            [expr {[$inst getName] in $used_spares ? "used" : "free"}]]
    }
}
if {[llength $rows] == 0} {
    error "no spare cells in $::env(DB)"
}
set out [open $::env(LIST) w]
puts $out "# Spare cells of [$block getName], written by scripts/handoff/spares.tcl from the routed database."
puts $out "# Location is the lower left corner in um. A free spare has its inputs on the cluster's tie net (LO);"
puts $out "# a used one is wired into the logic by a metal-only change."
puts $out "instance\tcell\tx_um\ty_um\torientation\tuse"
puts $out [join [lsort $rows] \n]
close $out
puts "spares: [llength $rows] cells listed in $::env(LIST), [llength [lsearch -all $rows *\tused]] of them used"
