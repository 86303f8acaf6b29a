# Metal-only change on spares: each gate of a patch takes the nearest free
# spare of its kind, its inputs leave the cluster's tie net, and its pins join
# the patch's nets. Every net whose pins change is kept in eco_touched.

set eco_gates [dict create]     ;# gate name: spare instance
set eco_touched [dict create]   ;# net name: 1
set eco_used {}                 ;# spare instance names
set eco_spare_kinds {flop mux nand nor inv xor buf diode tie}

proc db_name {name} {
    if {[string first / $name] < 0} {
        return $name
    }
    return [string map {/ \\/ [ \\[ ] \\]} $name]
}

proc eco_inst {name} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc eco_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_microns {value} {
    return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Place of the logic that a gate joins: an instance or a gate of the patch,
# or a point on the line between two gates.
proc eco_anchor {anchor} {
    lassign $anchor how first second fraction
    switch $how {
        near {
            if {[dict exists $::eco_gates $first]} {
                return [eco_center [dict get $::eco_gates $first]]
            }
            return [eco_center [eco_inst $first]]
        }
        cluster {
            set inst [[ord::get_db_block] findInst $::spare_prefix${first}_$second]
            return [eco_center $inst]
        }
        between {
            lassign [eco_center [dict get $::eco_gates $first]] x1 y1
            lassign [eco_center [dict get $::eco_gates $second]] x2 y2
            return [list [expr {round($x1 + $fraction * ($x2 - $x1))}] [expr {round($y1 + $fraction * ($y2 - $y1))}]]
        }
    }
    error "eco: unknown anchor $anchor"
}

proc eco_cluster {inst} {
    regexp "^${::spare_prefix}(\[0-9\]+)_" [$inst getName] -> index
    return $index
}

proc eco_touch {net} {
    if {$net ne "NULL"} {
        dict set ::eco_touched [$net getName] 1
    }
}

# A net of the patch: an existing one, a new eco_ net, or the low or high
# side of a cluster's tie cell
proc eco_net {name cluster} {
    set block [ord::get_db_block]
    if {[regexp {^@low(:(.*))?$} $name -> _ gate]} {
        if {$gate ne ""} {
            # An existing cell on a cluster's tie net uses the tie cell.
            set cluster [eco_cluster [dict get $::eco_gates $gate]]
            set tie_name $::spare_prefix${cluster}_tie
            if {$tie_name ni $::eco_used} {
                lappend ::eco_used $tie_name
            }
        }
        return [$block findNet $::spare_prefix${cluster}_low]
    }
    if {$name eq "@high"} {
        set high_name $::spare_prefix${cluster}_high
        set net [$block findNet $high_name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $high_name]
            set tie [$block findInst $::spare_prefix${cluster}_tie]
            eco_connect [$tie findITerm HI] $net
            if {[$tie getName] ni $::eco_used} {
                lappend ::eco_used [$tie getName]
            }
        }
        return $net
    }
    set net [$block findNet [db_name $name]]
    if {$net eq "NULL"} {
        if {![string match eco_* $name]} {
            error "eco: no net $name"
        }
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

# Spares, their tie nets and the nets that they drive are dont_touch, which
# the edit lifts for its own moment only.
proc eco_connect {iterm net} {
    set inst [$iterm getInst]
    set old [$iterm getNet]
    set held [list $inst [$inst isDoNotTouch]]
    foreach item [list $old $net] {
        if {$item ne "NULL"} {
            lappend held $item [$item isDoNotTouch]
        }
    }
    foreach {item flag} $held {
        $item setDoNotTouch 0
    }
    eco_touch $old
    $iterm disconnect
    $iterm connect $net
    eco_touch $net
    foreach {item flag} $held {
        $item setDoNotTouch $flag
    }
}

# The nearest free spare of a kind to a point
proc eco_pick {kind point} {
    lassign $point x y
    set best ""
    set best_distance Inf
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![string match $::spare_prefix*_$kind $name] || $name in $::eco_used} {
            continue
        }
        lassign [eco_center $inst] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no free $kind spare left"
    }
    return [list $best [eco_microns $best_distance]]
}

# A leaf net of a clock tree drives register clock pins and nothing else:
# no clock buffer, inverter or gate.
proc eco_is_leaf {net} {
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set master [[[$iterm getInst] getMaster] getName]
        if {[regexp {__(s|e|se)?df[a-z]+_[0-9]+$} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            incr sinks
        } else {
            return 0
        }
    }
    return [expr {$sinks > 0}]
}

# Nearest leaf net of the clock that clocks a reference register
proc eco_clock {reference point} {
    set clock_net [[[eco_inst $reference] findITerm CLK] getNet]
    if {![regexp {^clknet_leaf_[0-9]+_(.*)$} [$clock_net getName] -> root]} {
        return $clock_net
    }
    lassign $point x y
    set best $clock_net
    set best_distance Inf
    foreach net [[ord::get_db_block] getNets] {
        if {![regexp {^clknet_leaf_[0-9]+_(.*)$} [$net getName] -> net_root] || $net_root ne $root
                || ![eco_is_leaf $net]} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lassign [eco_center [$iterm getInst]] dx dy
                set distance [expr {abs($dx - $x) + abs($dy - $y)}]
                if {$distance < $best_distance} {
                    set best $net
                    set best_distance $distance
                }
            }
        }
    }
    return $best
}

# The source of a net through buffers and inverters, with the count of
# inversions on the way
proc eco_tree_root {net} {
    set inversions 0
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return [list [$net getName] $inversions]
        }
        set master [[[$driver getInst] getMaster] getName]
        if {![regexp {__(clk)?(buf|inv)_[0-9]+$} $master -> _ kind]} {
            return [list [$net getName] $inversions]
        }
        if {$kind eq "inv"} {
            incr inversions
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

# Nearest net of the reset tree that resets a reference register: one with
# the same source and polarity, whose driver is closest
proc eco_reset {reference point} {
    set start [[[eco_inst $reference] findITerm RESET_B] getNet]
    set root [eco_tree_root $start]
    lassign $point x y
    set best $start
    set best_distance Inf
    set seen [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set iterm [$inst findITerm RESET_B]
        if {$iterm eq "NULL" || [is_spare $inst]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        if {[eco_tree_root $net] ne $root} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                lassign [eco_center [$other getInst]] dx dy
                set distance [expr {abs($dx - $x) + abs($dy - $y)}]
                if {$distance < $best_distance} {
                    set best $net
                    set best_distance $distance
                }
            }
        }
    }
    return $best
}

proc eco_gate {name kind pins anchor} {
    if {[lindex $anchor 0] eq "cluster"} {
        lappend anchor $kind
    }
    lassign [eco_pick $kind [eco_anchor $anchor]] inst distance
    dict set ::eco_gates $name $inst
    lappend ::eco_used [$inst getName]
    set cluster [eco_cluster $inst]
    set point [eco_center $inst]
    foreach {pin net_name} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco: $kind has no pin $pin"
        }
        if {[regexp {^@clock:(.*)$} $net_name -> reference]} {
            set net [eco_clock $reference $point]
        } elseif {[regexp {^@reset:(.*)$} $net_name -> reference]} {
            set net [eco_reset $reference $point]
        } else {
            set net [eco_net $net_name $cluster]
        }
        eco_connect $iterm $net
    }
    # Reach: the farthest driver of a tapped net of the start layout
    set reach 0.0
    set farthest ""
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [string match eco_* [$net getName]]
                || [string match $::spare_prefix* [$net getName]] || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                lassign [eco_center [$other getInst]] dx dy
                set length [eco_microns [expr {abs($dx - [lindex $point 0]) + abs($dy - [lindex $point 1])}]]
                if {$length > $reach} {
                    set reach $length
                    set farthest "[[$other getInst] getName] ([[[$other getInst] getMaster] getName])"
                }
            }
        }
    }
    lassign $point x y
    puts [format "eco: %-12s %-5s on %-16s at %7.1f %6.1f, reach %5.1f um %s" $name $kind \
        [$inst getName] [eco_microns $x] [eco_microns $y] $reach $farthest]
}

# An existing cell's pin moves to another net
proc eco_rewire {inst_name pin net_name} {
    set inst [eco_inst $inst_name]
    eco_connect [$inst findITerm $pin] [eco_net $net_name ""]
    puts "eco: $inst_name/$pin to $net_name"
}

# The diode of a gate's cluster joins a net that ends at that gate
proc eco_diode {net_name gate} {
    set cluster [eco_cluster [dict get $::eco_gates $gate]]
    set diode [[ord::get_db_block] findInst $::spare_prefix${cluster}_diode]
    if {[$diode getName] in $::eco_used} {
        error "eco: the diode of cluster $cluster is taken, so $net_name gets none"
    }
    lappend ::eco_used [$diode getName]
    eco_connect [$diode findITerm DIODE] [eco_net $net_name $cluster]
    puts "eco: [$diode getName] on $net_name"
}
