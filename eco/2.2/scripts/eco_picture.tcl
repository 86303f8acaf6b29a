source $::env(SETUP)

foreach lef [concat [list $tech_lef $cell_lef] $macro_lefs] {
    read_lef $lef
}
read_def $::env(DEF)

# Area: the used spares with 100 um around them
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set xs {}
set ys {}
foreach name $::env(SPARES_USED) {
    set box [[$block findInst $name] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
}
set margin [expr {100 * $dbu}]
set area [lmap value [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]] {expr {$value / double($dbu)}}]

# The change's new nets and the used spares are highlighted, and every other
# net is left out.
select -type Net -name eco_* -highlight 0
foreach name $::env(SPARES_USED) {
    select -type Inst -name $name -highlight 1
}
save_image -area $area -width 2000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} -display_option {Nets/Reset false} \
    $::env(IMAGE)
exit
