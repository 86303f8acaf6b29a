proc bit_index {name} {
    if {[regexp {\[(\d+)\]$} $name -> index]} {
        return $index
    }
    return -1
}

# Ports of one bus, or a single port, lowest bit first.
proc bus_ports {bus} {
    set ports {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        regsub {\[\d+\]$} $name {} base
        if {$base eq $bus} {
            lappend ports $name
        }
    }
    return [lsort -command compare_bits $ports]
}

proc compare_bits {a b} {
    return [expr {[bit_index $a] - [bit_index $b]}]
}

# Every signal port whose name starts with one of the prefixes, prefix by
# prefix and bus by bus.
proc prefix_ports {prefixes} {
    set ports {}
    foreach prefix $prefixes {
        set buses {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {[$bterm getSigType] ni {POWER GROUND} && [string match $prefix* $name]} {
                regsub {\[\d+\]$} $name {} bus
                dict set buses $bus 1
            }
        }
        foreach bus [lsort [dict keys $buses]] {
            lappend ports {*}[bus_ports $bus]
        }
    }
    return $ports
}

proc die_box {} {
    set die [[ord::get_db_block] getDieArea]
    return [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
}

proc pin_on_edge {port edge along layer} {
    lassign [die_box] lx ly ux uy
    switch $edge {
        south {set location [list $along $ly]}
        north {set location [list $along $uy]}
        west  {set location [list $lx $along]}
        east  {set location [list $ux $along]}
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
}

# Spread ports evenly over a stretch of one edge, first port at the low end.
proc spread_pins {ports edge from to layer} {
    set count [llength $ports]
    if {$count == 0} {
        return
    }
    set step [expr {($to - $from) / double($count)}]
    set i 0
    foreach port $ports {
        pin_on_edge $port $edge [expr {$from + $step * ($i + 0.5)}] $layer
        incr i
    }
}

proc iterm_center {iterm} {
    set box [$iterm getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
