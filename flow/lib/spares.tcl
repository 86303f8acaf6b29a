# SPARE CLUSTER
# Kind and cell of each spare in a cluster, in the order that they are laid
# out: the first three on the lower row, the rest on the upper one.
set spare_prefix spare_
set spare_cells {
    flop sky130_fd_sc_hd__sdfrtp_2
    xor sky130_fd_sc_hd__xor2_2
    tie sky130_fd_sc_hd__conb_1
    mux sky130_fd_sc_hd__mux2_2
    nand sky130_fd_sc_hd__nand2_2
    nor sky130_fd_sc_hd__nor2_2
    inv sky130_fd_sc_hd__inv_2
    buf sky130_fd_sc_hd__buf_4
    diode sky130_fd_sc_hd__diode_2
}
set spare_lower_row 3

proc is_spare {inst} {
    return [string match $::spare_prefix* [$inst getName]]
}

proc box_overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Width of each row of a cluster, in microns, with a site either side of
# the tie cell for its padding
proc cluster_rows {} {
    set db [ord::get_db]
    set widths {0.0 0.0}
    set i 0
    foreach {kind cell} $::spare_cells {
        set row [expr {$i < $::spare_lower_row ? 0 : 1}]
        set width [microns [[$db findMaster $cell] getWidth]]
        if {$kind eq "tie"} {
            set width [expr {$width + 2 * $::site_width}]
        }
        lset widths $row [expr {[lindex $widths $row] + $width}]
        incr i
    }
    return $widths
}

# SITES
# A cluster is added for the register farthest from every cluster, until
# each register lies within the reach of one. It goes to the free spot
# nearest to the middle of the uncovered registers around that register,
# among the spots within reach of it. The area and keep-outs are boxes in
# microns, and a site is the lower left corner of a cluster's box. A register
# with no free spot in reach is reported and left to the spare check.
proc cover_registers {reach area keepouts} {
    set sites {}
    lassign $area x0 y0 x1 y1
    set width [tcl::mathfunc::max {*}[cluster_rows]]
    set height [expr {2 * $::row_height}]
    set registers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {__(s|e|se)?df[a-z]+_[0-9]+$} [[$inst getMaster] getName]] && ![is_spare $inst]} {
            set box [$inst getBBox]
            lappend registers [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
        }
    }
    set skipped {}
    while 1 {
        set uncovered {}
        set worst 0.0
        set far ""
        foreach register $registers {
            if {$register in $skipped} {
                continue
            }
            lassign $register x y
            set nearest Inf
            foreach site $sites {
                lassign $site sx sy
                set nearest [expr {min($nearest, abs($x - $sx - $width / 2) + abs($y - $sy - $height / 2))}]
            }
            if {$nearest > $reach} {
                lappend uncovered $register
                if {$nearest > $worst} {
                    set worst $nearest
                    set far $register
                }
            }
        }
        if {$far eq ""} {
            break
        }

        # the middle of the uncovered registers around the farthest
        lassign $far fx fy
        set xs {}
        set ys {}
        foreach register $uncovered {
            lassign $register x y
            if {abs($x - $fx) + abs($y - $fy) <= $reach} {
                lappend xs $x
                lappend ys $y
            }
        }
        set mx [lindex [lsort -real $xs] [expr {[llength $xs] / 2}]]
        set my [lindex [lsort -real $ys] [expr {[llength $ys] / 2}]]

        # free spots within reach of the farthest, nearest the middle first
        set candidates {}
        for {set dy [expr {-$reach}]} {$dy <= $reach} {set dy [expr {$dy + $::row_height}]} {
            set span [expr {$reach - abs($dy)}]
            for {set dx [expr {-$span}]} {$dx <= $span} {set dx [expr {$dx + 5.0}]} {
                set cx [expr {$fx + $dx - $width / 2}]
                set cy [expr {$fy + $dy - $height / 2}]
                if {$cx < $x0 || $cy < $y0 || $cx + $width > $x1 || $cy + $height > $y1} {
                    continue
                }
                lappend candidates [list [expr {abs($fx + $dx - $mx) + abs($fy + $dy - $my)}] $cx $cy]
            }
        }
        set found ""
        foreach candidate [lsort -real -index 0 $candidates] {
            lassign $candidate distance cx cy
            set box [list $cx $cy [expr {$cx + $width}] [expr {$cy + $height}]]
            set free 1
            foreach keepout $keepouts {
                if {[box_overlaps $box $keepout]} {
                    set free 0
                    break
                }
            }
            if {$free} {
                set found [list $cx $cy]
                break
            }
        }
        if {$found eq ""} {
            puts [format "spares: no free site within %.0f um of the register at %.1f %.1f" $reach $fx $fy]
            lappend skipped $far
        } else {
            lappend sites $found
        }
    }

    return $sites
}

# Keep-out of every macro or partition, grown by its halo
proc block_keepouts {} {
    set keepouts {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set halo [$inst getHalo]
        set grow [expr {$halo eq "NULL" ? 0 : [$halo xMin]}]
        lappend keepouts [list [microns [expr {[$box xMin] - $grow}]] [microns [expr {[$box yMin] - $grow}]] \
            [microns [expr {[$box xMax] + $grow}]] [microns [expr {[$box yMax] + $grow}]]]
    }
    return $keepouts
}

# Region whose box holds the point, in microns, or NULL. The placer keeps
# every other cell out of a region, so a cluster that falls in one joins it.
proc region_at {x y} {
    foreach region [[ord::get_db_block] getRegions] {
        foreach box [$region getBoundaries] {
            if {$x >= [microns [$box xMin]] && $x <= [microns [$box xMax]]
                    && $y >= [microns [$box yMin]] && $y <= [microns [$box yMax]]} {
                return $region
            }
        }
    }
    return NULL
}

# CLUSTERS
# Every input of a cluster is held low by the cluster's own tie cell, whose
# high output stays free for a later change. The gates and the tie net are
# dont_touch, so repair neither resizes, removes nor buffers them. The flop
# stays free, because the tree builder stops on a dont_touch flop; with its
# clock tied it is no sink of any tree.
proc place_spares {sites} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set site [expr {round($::site_width * [dbu])}]
    set row [expr {round($::row_height * [dbu])}]
    set index 0
    foreach position $sites {
        lassign $position x y
        set name [format "%s%02d" $::spare_prefix $index]
        set left [expr {[$core xMin] + $site * round((round($x * [dbu]) - [$core xMin]) / double($site))}]
        set bottom [expr {[$core yMin] + $row * round((round($y * [dbu]) - [$core yMin]) / double($row))}]
        set tie_net [odb::dbNet_create $block ${name}_low]
        set cursor $left
        set i 0
        set members {}
        foreach {kind cell} $::spare_cells {
            if {$i == $::spare_lower_row} {
                set cursor $left
            }
            set master [$db findMaster $cell]
            set inst [odb::dbInst_create $block $master ${name}_$kind]
            if {$kind eq "tie"} {
                set cursor [expr {$cursor + $site}]
            }
            $inst setLocation $cursor [expr {$bottom + ($i < $::spare_lower_row ? 0 : $row)}]
            $inst setPlacementStatus PLACED
            set cursor [expr {$cursor + [$master getWidth] + ($kind eq "tie" ? $site : 0)}]
            lappend members $kind $inst
            incr i
        }
        foreach {kind inst} $members {
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND}} {
                    continue
                }
                if {$kind eq "tie" && [$mterm getName] eq "LO"} {
                    $iterm connect $tie_net
                } elseif {[$iterm isInputSignal]} {
                    $iterm connect $tie_net
                }
            }
            if {$kind ne "flop"} {
                $inst setDoNotTouch 1
            }
        }
        $tie_net setDoNotTouch 1
        set region [region_at [microns [expr {$left + $site * 20}]] [microns [expr {$bottom + $row}]]]
        if {$region ne "NULL"} {
            foreach {kind inst} $members {
                $region addInst $inst
            }
        }
        incr index
    }
    global_connect
    puts [format "spares: %d clusters" $index]
    return $index
}

# Setup repair at the top resized the free spare flops once the tree stood,
# so they are held like the gates from then on.
proc hold_spare_flops {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_spare $inst] && [string match *_flop [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
}
