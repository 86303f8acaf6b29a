source $::env(SETUP)
source flow/lib/spares.tcl

proc note {line} {
    puts $line
    puts $::report $line
}

proc verdict {item ok detail} {
    incr ::checked
    if {$ok} {
        note "PASS $item: $detail"
    } else {
        incr ::failed
        note "FAIL $item: $detail"
    }
}

proc microns {dbu_value} {
    return [expr {$dbu_value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc inst_area {inst} {
    set master [$inst getMaster]
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Spares by cluster, each a dict of kind to instance
proc read_clusters {} {
    set clusters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp "^${::spare_prefix}(\[0-9\]+)_(\[a-z\]+)$" [$inst getName] -> index kind]} {
            dict set clusters $index $kind $inst
        }
    }
    return $clusters
}

# Spares that a later change put to use, by instance name
set used_spares [expr {[info exists ::env(SPARES_USED)] ? $::env(SPARES_USED) : ""}]

set report [open $::env(REPORT) w]
set checked 0
set failed 0

# INPUTS
foreach path [list $::env(DB) $::env(SETUP)] {
    if {![file exists $path]} {
        note "FAIL inputs: $path is missing"
        note "spare check: 1 items, 1 failed"
        exit 1
    }
}
read_db $::env(DB)
set block [ord::get_db_block]
set design [$block getName]
note "spare check of $design in $::env(DB)"

# MIX
# Every cluster holds each kind once, on its planned cell.
set clusters [read_clusters]
set planned [dict create {*}$spare_cells]
set complete {}
set broken {}
set kind_count [dict create]
set spare_area 0.0
dict for {index members} $clusters {
    set problems {}
    dict for {kind cell} $planned {
        if {![dict exists $members $kind]} {
            lappend problems "no $kind"
            continue
        }
        set inst [dict get $members $kind]
        set master [[$inst getMaster] getName]
        if {$master ne $cell} {
            lappend problems "$kind is $master"
        }
        dict incr kind_count $kind
    }
    dict for {kind inst} $members {
        set spare_area [expr {$spare_area + [inst_area $inst]}]
        if {![dict exists $planned $kind]} {
            lappend problems "unplanned $kind"
        }
    }
    dict for {kind inst} $members {
        if {[$inst getName] in $used_spares} {
            lappend problems "used $kind"
        }
    }
    if {[llength $problems] && [lsearch -not -glob $problems "used *"] < 0} {
        continue
    }
    if {[llength $problems]} {
        lappend broken "$spare_prefix$index ([join $problems {, }])"
    } else {
        lappend complete $index
    }
}
set kinds [join [lmap {kind cell} $spare_cells {format "%s %d" $kind [expr {[dict exists $kind_count $kind] ? [dict get $kind_count $kind] : 0}]}] ", "]
verdict spare_mix [expr {[llength $complete] > 0 && [llength $broken] == 0}] \
    "[llength $complete] full clusters of [dict size $clusters]; $kinds[expr {[llength $broken] ? "; broken: [lrange $broken 0 4]" : ""}]"

# UNUSED AND HELD
# Every input of a spare lies on its cluster's tie net, every output but the
# tie's is free, and the gates and tie nets are dont_touch.
set loose {}
set strays {}
dict for {index members} $clusters {
    set tie_net [$block findNet $spare_prefix${index}_low]
    if {$tie_net eq "NULL"} {
        lappend loose "$spare_prefix$index has no tie net"
        continue
    }
    if {![$tie_net isDoNotTouch]} {
        lappend loose "[$tie_net getName] is not dont_touch"
    }
    # A tie net reaches only its own cluster, unless a change names its tie
    # cell as used.
    set tie_name $spare_prefix${index}_tie
    if {$tie_name ni $used_spares} {
        foreach iterm [$tie_net getITerms] {
            if {![string match $spare_prefix${index}_* [[$iterm getInst] getName]]} {
                lappend strays "[$tie_net getName] reaches [[$iterm getInst] getName]"
            }
        }
    }
    dict for {kind inst} $members {
        if {[$inst getName] in $used_spares} {
            continue
        }
        if {$kind ne "flop" && ![$inst isDoNotTouch]} {
            lappend loose "[$inst getName] is not dont_touch"
        }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            set name [$inst getName]/[$mterm getName]
            if {$kind eq "tie" && [$mterm getName] eq "LO"} {
                if {$net ne $tie_net} {
                    lappend loose "$name drives no tie net"
                }
            } elseif {[$iterm isInputSignal]} {
                if {$net ne $tie_net} {
                    lappend loose "$name is not tied"
                }
            } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                lappend loose "$name has a load"
            }
        }
    }
}
verdict tie_reach [expr {[llength $strays] == 0}] \
    [expr {[llength $strays] ? "[llength $strays] loads outside their cluster: [lrange $strays 0 4]" : "every tie net stays in its cluster or its tie cell is listed as used"}]
verdict spare_unused [expr {[llength $loose] == 0}] \
    [expr {[llength $loose] ? "[llength $loose] faults: [lrange $loose 0 4]" : "inputs tied, outputs free, gates and tie nets dont_touch"}]

# AREA
# Spare area within the band of the base cell area that the level's setup
# gives, and the cell area without spares within the grade's goal. Cell area
# counts every standard cell but taps and fill, as sign-off does.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] in [concat [list $tap_master] $fill_cells]} {
        continue
    }
    set cell_area [expr {$cell_area + [inst_area $inst]}]
}
lassign $spare_area_band low high
verdict spare_area [expr {$spare_area >= $low && $spare_area <= $high}] \
    [format "%.1f um2, %.2f%% of the base cell area of %.0f um2 (band %.0f to %.0f um2)" $spare_area \
        [expr {100 * $spare_area / $spare_area_base}] $spare_area_base $low $high]
set base_area [expr {$cell_area - $spare_area}]
verdict cell_area_without_spares [expr {$base_area <= $spare_area_goal}] \
    [format "%.1f um2, goal %.0f um2" $base_area $spare_area_goal]
verdict cell_area [expr {$cell_area <= $spare_total_goal}] \
    [format "%.1f um2 with the spares, goal %.0f um2" $cell_area $spare_total_goal]

# REACH
# Distance along x plus y from every register to the centre of the nearest
# full cluster.
set centres {}
foreach index $complete {
    set sum_x 0.0
    set sum_y 0.0
    set members [dict get $clusters $index]
    dict for {kind inst} $members {
        lassign [inst_center $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    lappend centres [list [expr {$sum_x / [dict size $members]}] [expr {$sum_y / [dict size $members]}]]
}
set distances {}
set worst_register ""
set worst 0.0
foreach inst [$block getInsts] {
    if {[is_spare $inst] || ![regexp {__(s|e|se)?df[a-z]+_[0-9]+$} [[$inst getMaster] getName]]} {
        continue
    }
    lassign [inst_center $inst] x y
    set nearest Inf
    foreach centre $centres {
        lassign $centre cx cy
        set nearest [expr {min($nearest, abs($x - $cx) + abs($y - $cy))}]
    }
    lappend distances $nearest
    if {$nearest > $worst} {
        set worst $nearest
        set worst_register [$inst getName]
    }
}
set distances [lsort -real $distances]
set registers [llength $distances]
if {$registers == 0 || [llength $centres] == 0} {
    verdict spare_reach 0 "$registers registers, [llength $centres] full clusters"
} else {
    set p95 [lindex $distances [expr {int(0.95 * ($registers - 1))}]]
    verdict spare_reach [expr {$worst <= $spare_reach}] \
        [format "%d registers, worst %.1f um (%s), 95th percentile %.1f um, limit %.1f um" \
            $registers $worst $worst_register $p95 $spare_reach]
}

# LI1
# A change in metal alone must find li1 as the cells left it, so the routed
# layout holds no signal wire on li1, only the vias from it.
if {[info exists ::env(DEF)] && $::env(DEF) ne ""} {
    if {![file exists $::env(DEF)]} {
        verdict li1_wires 0 "$::env(DEF) is missing"
    } else {
        set in [open $::env(DEF)]
        set text [read $in]
        close $in
        set start [string first "\nNETS " $text]
        set end [string first "\nEND NETS" $text]
        if {$start < 0 || $end < $start} {
            verdict li1_wires 0 "no NETS section in $::env(DEF)"
        } else {
            set nets [string range $text $start $end]
            set statements [regexp -all -inline {(?:ROUTED|NEW)\s+li1\s+[^;N]*} $nets]
            set wires 0
            set vias 0
            foreach statement $statements {
                if {[regexp -all {\(} $statement] > 1 || [regexp {RECT} $statement]} {
                    incr wires
                } else {
                    incr vias
                }
            }
            verdict li1_wires [expr {$wires == 0 && $vias > 0}] \
                "$wires wires or patches on li1, $vias vias from li1 to met1"
        }
    }
}

# SAME SPARES AS AT PLACEMENT
# The list of spares, by name and cell, is written at placement and compared
# at the end of the flow.
set spares [lsort [concat {*}[lmap {index members} $clusters {
    lmap {kind inst} $members {format "%s %s" [$inst getName] [[$inst getMaster] getName]}
}]]]
if {[info exists ::env(LIST_OUT)] && $::env(LIST_OUT) ne ""} {
    set out [open $::env(LIST_OUT) w]
    puts $out [join $spares \n]
    close $out
}
if {[info exists ::env(PLACED_LIST)] && $::env(PLACED_LIST) ne ""} {
    if {![file exists $::env(PLACED_LIST)]} {
        verdict spare_count 0 "$::env(PLACED_LIST) is missing"
    } else {
        set in [open $::env(PLACED_LIST)]
        set placed [lsort [split [string trim [read $in]] \n]]
        close $in
        set lost [lmap entry $placed {expr {$entry in $spares ? [continue] : $entry}}]
        set gained [lmap entry $spares {expr {$entry in $placed ? [continue] : $entry}}]
        verdict spare_count [expr {[llength $placed] > 0 && [llength $lost] == 0 && [llength $gained] == 0}] \
            "[llength $spares] spares here, [llength $placed] at placement[expr {[llength $lost] + [llength $gained] ? ", changed: [lrange [concat $lost $gained] 0 4]" : ""}]"
    }
}

note "spare check of $design: $checked items, $failed failed"
close $report
exit [expr {$failed > 0}]
