source $::env(SETUP)
source flow/lib/design.tcl
source flow/lib/pins.tcl
source flow/lib/scan.tcl

proc verdict {item ok detail} {
    incr ::checked
    if {$ok} {
        puts "PASS $item: $detail"
    } else {
        incr ::failed
        puts "FAIL $item: $detail"
    }
}

proc box_microns {box} {
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc nearest_edge {box} {
    lassign [die_box] lx ly ux uy
    lassign $box x0 y0 x1 y1
    set distances [dict create south [expr {$y0 - $ly}] north [expr {$uy - $y1}] \
        west [expr {$x0 - $lx}] east [expr {$ux - $x1}]]
    return [lindex [lsort -real -stride 2 -index 1 $distances] 0]
}

proc port_box {name} {
    return [box_microns [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]]
}

proc port_x {name} {
    lassign [port_box $name] x0 y0 x1 y1
    return [expr {($x0 + $x1) / 2}]
}

proc tap_near {taps y x0 x1 reach} {
    set key [format %.3f $y]
    if {![dict exists $taps $key]} {
        return 0
    }
    foreach x [dict get $taps $key] {
        if {$x >= $x0 - $reach && $x < $x1 + $reach} {
            return 1
        }
    }
    return 0
}

# Cells that pass a scan signal on: 1 for a buffer, -1 for an inverter.
proc repeater_sense {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^sky130_fd_sc_hd__(buf|clkbuf)_[0-9]+$} $master]} {
        return 1
    }
    if {[regexp {^sky130_fd_sc_hd__(inv|clkinv)_[0-9]+$} $master]} {
        return -1
    }
    return 0
}

# Pins of one name, and ports, that a net reaches through repeaters, each
# with the sense of the path to it.
proc reached {net pin_name} {
    set found {}
    set pending [list $net 1]
    while {[llength $pending]} {
        set pending [lassign $pending net sense]
        foreach bterm [$net getBTerms] {
            lappend found [list port [$bterm getName] $sense]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set repeater [repeater_sense $inst]
            if {[[$iterm getMTerm] getName] eq $pin_name} {
                lappend found [list pin $inst $sense]
            } elseif {$repeater != 0} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet] [expr {$sense * $repeater}]
                    }
                }
            }
        }
    }
    return $found
}

read_db $::env(DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failed 0
set checked 0
lassign [box_microns [$block getCoreArea]] core_lx core_ly core_ux core_uy
set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]

# OUTLINE AND UTILIZATION
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
verdict utilization [expr {$utilization <= $target_utilization}] \
    [format "%.1f%% of %.0f um2 (cells %.0f, macros %.0f), target %.0f%%" [expr {100 * $utilization}] \
        $core_area $cell_area $macro_area [expr {100 * $target_utilization}]]
set aspect [expr {($core_ux - $core_lx) / ($core_uy - $core_ly)}]
verdict aspect [expr {abs($aspect - $target_aspect) <= 0.02 * $target_aspect}] \
    [format "core %.2f x %.2f um, %.3f:1 against %.1f:1" [expr {$core_ux - $core_lx}] \
        [expr {$core_uy - $core_ly}] $aspect $target_aspect]

# MACROS
set keepouts {}
foreach inst $macros {
    set name [$inst getName]
    verdict macro_orient [expr {[$inst getOrient] eq "R0"}] "$name is [$inst getOrient]"
    verdict macro_fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] \
        "$name is [$inst getPlacementStatus]"
    if {[[$inst getMaster] getName] ni $keepout_masters} {
        continue
    }
    lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
    set channels [list [expr {$y0 - $core_ly}] [expr {$core_uy - $y1}] [expr {$x0 - $core_lx}] \
        [expr {$core_ux - $x1}]]
    set narrowest [tcl::mathfunc::min {*}$channels]
    verdict macro_channel [expr {$narrowest >= $macro_halo - 0.01}] \
        [format "$name keeps %.2f um or more from the core edge, halo %.1f" $narrowest $macro_halo]
    verdict macro_top_grid \
        [expr {abs(fmod($y1 - $macro_row_offset, $macro_row_grid)) < 0.01 \
            || abs(fmod($y1 - $macro_row_offset, $macro_row_grid) - $macro_row_grid) < 0.01}] \
        [format "$name top edge at %.3f um" $y1]
    lappend keepouts $name [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] \
        [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]
}

# KEEP-OUTS AND ROWS
# Global placement leaves some cells over a macro or its halo for legalization
# to clear. Only cells standing on the row grid are judged, and the others
# are counted.
set row_grid {}
foreach row [$block getRows] {
    dict set row_grid [[$row getBBox] yMin] 1
}
set intruders {}
set unlegalized 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
    set centre [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    foreach {name keepout} $keepouts {
        if {[overlaps [concat $centre $centre] $keepout]} {
            if {[dict exists $row_grid [[$inst getBBox] yMin]]} {
                lappend intruders [$inst getName]
            } else {
                incr unlegalized
            }
        }
    }
}
verdict keepout [expr {[llength $intruders] == 0}] \
    "[llength $intruders] legal cells in a halo [lrange $intruders 0 4], $unlegalized left to legalization"

# Taps stand in every other row, so a row piece without one of its own is
# covered when the rows above and below, which share its wells, have a tap
# within the tap distance of it.
set taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} {
        lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
        dict lappend taps [format %.3f $y0] $x0
    }
}
set bad_rows {}
foreach row [$block getRows] {
    lassign [box_microns [$row getBBox]] x0 y0 x1 y1
    set below [tap_near $taps [expr {$y0 - $row_height}] $x0 $x1 $tap_distance]
    set above [tap_near $taps [expr {$y0 + $row_height}] $x0 $x1 $tap_distance]
    set tapped [expr {[tap_near $taps $y0 $x0 $x1 0] || ($below && $above)}]
    set inside_halo 0
    foreach {name keepout} $keepouts {
        if {[overlaps [list $x0 $y0 $x1 $y1] $keepout]} {
            set inside_halo 1
        }
    }
    if {$x1 - $x0 < $short_row || !$tapped || $inside_halo} {
        lappend bad_rows [$row getName]
    }
}
verdict rows [expr {[llength $bad_rows] == 0}] \
    "[llength $bad_rows] of [llength [$block getRows]] rows short, untapped or in a halo \
        [lrange $bad_rows 0 4]"

# PINS
set wrong_side {}
set wrong_layer {}
lassign [split $signal_layers -] lowest_layer highest_layer
set highest_level [[$tech findLayer $highest_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength $pins] == 0} {
        lappend wrong_side "$name:unplaced"
        continue
    }
    set expected $default_pin_edge
    foreach {prefix edge} $pin_edges {
        if {[string match $prefix* $name]} {
            set expected $edge
        }
    }
    set edge [nearest_edge [port_box $name]]
    if {$edge ne $expected} {
        lappend wrong_side "$name:$edge"
    }
    foreach box [[lindex $pins 0] getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $highest_level} {
            lappend wrong_layer "$name:[[$box getTechLayer] getName]"
        }
    }
}
verdict pin_sides [expr {[llength $wrong_side] == 0}] \
    "[llength $wrong_side] ports off their edge [lrange $wrong_side 0 4]"
verdict pin_layers [expr {[llength $wrong_layer] == 0}] \
    "[llength $wrong_layer] signal pins above $highest_layer [lrange $wrong_layer 0 4]"

set supply_layers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                dict set supply_layers [[$box getTechLayer] getName] 1
            }
        }
    }
}
verdict supply_pins [expr {[dict keys $supply_layers] eq [list $supply_pin_layer]}] \
    "supply pins on [dict keys $supply_layers], expected $supply_pin_layer"

# BLOCK PLAN
switch $level_kind {
    partition {
        set disordered {}
        foreach bus {fe_data fe_err fe_dfe_tap fe_slicer_ref fe_ctle fe_pi_code} {
            set previous -1.0
            foreach port [bus_ports $bus] {
                set x [port_x $port]
                if {$x <= $previous} {
                    lappend disordered $port
                }
                set previous $x
            }
        }
        verdict pin_order [expr {[llength $disordered] == 0}] \
            "[llength $disordered] front-end pins out of bit order [lrange $disordered 0 4]"
        lassign [die_box] lx ly ux uy
        set clk_x [port_x clk]
        set clk_edge [nearest_edge [port_box clk]]
        set middle [expr {($lx + $ux) / 2}]
        verdict pin_clk [expr {$clk_edge eq "north" && abs($clk_x - $middle) <= 1.0}] \
            [format "clk at %.2f um on the $clk_edge edge, middle %.2f" $clk_x $middle]
        set stats_ram [lindex [insts_of_master $stats_macro] 0]
        lassign [box_microns [$stats_ram getBBox]] x0 y0 x1 y1
        set centre_x [expr {($x0 + $x1) / 2}]
        set centre_y [expr {($y0 + $y1) / 2}]
        verdict macro_corner \
            [expr {2 * $centre_x > $core_lx + $core_ux && 2 * $centre_y > $core_ly + $core_uy}] \
            [format "[$stats_ram getName] centre at %.1f %.1f" $centre_x $centre_y]
    }
    top {
        set lanes [insts_of_master $lane_master]
        set linebufs [insts_of_master $linebuf_macro]
        set row_problems {}
        if {[llength $lanes] != $lane_count || [llength $linebufs] != $lane_count} {
            lappend row_problems "[llength $lanes] partitions and [llength $linebufs] line buffers"
        }
        set previous ""
        for {set k 0} {$k < $lane_count} {incr k} {
            set lane [lindex $lanes $k]
            set name [$lane getName]
            lassign [box_microns [$lane getBBox]] x0 y0 x1 y1
            set lane_span($k) [list $x0 $x1]
            if {abs($y0 - $core_ly - $lane_strip_rows * $row_height) > 0.01} {
                lappend row_problems [format "$name at y %.2f" $y0]
            }
            if {$previous eq "" && abs($x0 - $core_lx) > 0.01} {
                lappend row_problems [format "$name starts at x %.2f" $x0]
            }
            if {$previous ne "" && abs($x0 - $previous - $lane_channel) > 0.01} {
                set gap [expr {$x0 - $previous}]
                lappend row_problems [format "channel of %.2f um west of $name" $gap]
            }
            set previous $x1
            set linebuf [lindex $linebufs $k]
            lassign [box_microns [$linebuf getBBox]] mx0 my0 mx1 my1
            if {abs(($mx0 + $mx1) - ($x0 + $x1)) / 2 > $site_width} {
                lappend row_problems "[$linebuf getName] off the centre of $name"
            }
        }
        verdict partition_row [expr {[llength $row_problems] == 0}] \
            "[llength $row_problems] departures from the lane row [lrange $row_problems 0 4]"

        set strays {}
        foreach bus {fe_data fe_err fe_dfe_tap fe_slicer_ref fe_ctle fe_pi_code} {
            set ports [bus_ports $bus]
            set width [expr {[llength $ports] / $lane_count}]
            foreach port $ports {
                set bit [bit_index $port]
                set lane [lindex $lanes [expr {$bit / $width}]]
                lassign [iterm_center [$lane findITerm $bus\[[expr {$bit % $width}]\]]] x y
                if {abs([port_x $port] - $x) > 0.5} {
                    lappend strays $port
                }
            }
        }
        verdict pin_over_lane [expr {[llength $strays] == 0}] \
            "[llength $strays] front-end ports not under their lane pin [lrange $strays 0 4]"

        set strays {}
        foreach port [bus_ports ol_data] {
            lassign $lane_span([expr {[bit_index $port] / 32}]) x0 x1
            if {[port_x $port] < $x0 || [port_x $port] > $x1} {
                lappend strays $port
            }
        }
        verdict pin_ol_quarters [expr {[llength $strays] == 0}] \
            "[llength $strays] ol_data ports outside their lane's quarter [lrange $strays 0 4]"

        set clk_x [port_x clk]
        verdict pin_clk [expr {[nearest_edge [port_box clk]] eq "south" \
                && $clk_x > [lindex $lane_span(1) 1] && $clk_x < [lindex $lane_span(2) 0]}] \
            [format "clk at %.2f um on the [nearest_edge [port_box clk]] edge, channel %.2f to %.2f" \
                $clk_x [lindex $lane_span(1) 1] [lindex $lane_span(2) 0]]

        # Each interface bank in the strip over its own lane, clear of the
        # clock rows along the lane tops, and the scan retiming flops in the
        # strip along the west core edge beside the scan ports
        set retiming [retiming_flops]
        set core_x0 [microns [[$block getCoreArea] xMin]]
        set strays {}
        foreach name $retiming {
            lassign [box_microns [[$block findInst $name] getBBox]] cx0 cy0 cx1 cy1
            if {$cx0 < $core_x0 - 0.01 || $cx1 > $core_x0 + $scan_retiming_width + 0.01} {
                lappend strays $name
            }
        }
        verdict scan_retiming [expr {[llength $retiming] > 0 && [llength $strays] == 0}] \
            [format "%d of %d retiming flops more than %.1f um from the west core edge %s" \
                [llength $strays] [llength $retiming] $scan_retiming_width [lrange $strays 0 4]]

        for {set k 0} {$k < $lane_count} {incr k} {
            lassign [box_microns [[lindex $lanes $k] getBBox]] x0 y0 x1 y1
            set band [list $x0 [expr {$y1 + $bank_gap_rows * $row_height}] $x1 [expr {$y1 + $bank_band}]]
            set cells 0
            set strays {}
            foreach inst [$block getInsts] {
                if {![string match u_lane_if$k/* [string map {\\ {}} [$inst getName]]]
                        || [$inst getName] in $retiming} {
                    continue
                }
                incr cells
                lassign [box_microns [$inst getBBox]] cx0 cy0 cx1 cy1
                if {![$inst isPlaced] || $cx0 < [lindex $band 0] - 0.01 || $cy0 < [lindex $band 1] - 0.01 \
                        || $cx1 > [lindex $band 2] + 0.01 || $cy1 > [lindex $band 3] + 0.01} {
                    lappend strays [$inst getName]
                }
            }
            verdict lane_bank_$k [expr {$cells > 0 && [llength $strays] == 0}] \
                [format "%d of %d cells of u_lane_if$k outside the band %.2f %.2f %.2f %.2f %s" \
                    [llength $strays] $cells {*}$band [lrange $strays 0 4]]
        }
    }
}

# SCAN CHAINS
# Reset sources and their synchronizer stages stay out of the chains, and so
# do the top's retiming flops, which are links of the partition chains.
set reset_sources [reset_source_flops]
set retiming [retiming_flops]
set plain {}
set left_out 0
foreach inst [$block getInsts] {
    if {![regexp $plain_flop_pattern [[$inst getMaster] getName]]} {
        continue
    }
    if {[$inst getName] in $reset_sources || [is_sync_first_stage $inst]} {
        incr left_out
    } elseif {[$inst getName] ni $retiming} {
        lappend plain [$inst getName]
    }
}
set flops [scan_flops]
verdict scan_swap [expr {[llength $plain] == 0}] \
    "[llength $flops] scan flops, $left_out reset sources and [llength $retiming] retiming flops left out, \
        [llength $plain] other plain flops [lrange $plain 0 4]"

array set on_chain {}
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set item scan_chain_$chain
    set scan_in [$block findBTerm scan_in\[$chain\]]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
        verdict $item 0 "no port scan_in\[$chain\]"
        continue
    }
    set net [$scan_in getNet]
    set length 0
    set last ""
    set problem ""
    while {1} {
        set targets [reached $net SCD]
        set next {}
        foreach target $targets {
            lassign $target kind object
            if {$kind eq "port" && $object eq "scan_out\[$chain\]"} {
                set next end
                break
            }
            if {$kind eq "pin" && [regexp $scan_flop_pattern [[$object getMaster] getName]]} {
                lappend next $object
            }
        }
        if {$next eq "end"} {
            break
        }
        if {[llength $next] != 1} {
            set from [expr {$last eq "" ? "scan_in\[$chain\]" : [$last getName]}]
            set problem "the link after $from reaches [llength $next] scan inputs"
            break
        }
        set last [lindex $next 0]
        if {[info exists on_chain($last)]} {
            set problem "[$last getName] is on two chains or twice on one"
            break
        }
        set on_chain($last) $chain
        incr length
        set net [[$last findITerm Q] getNet]
        if {$net eq "NULL"} {
            set problem "[$last getName] has no output net"
            break
        }
    }
    if {$problem eq "" && $last ne "" && [is_sync_first_stage $last]} {
        set problem "ends on the synchronizer stage [$last getName]"
    }
    if {$problem eq ""} {
        lappend lengths $length
    }
    verdict $item [expr {$problem eq "" && $length > 0}] \
        [expr {$problem eq "" ? "$length flops from scan_in\[$chain\] to scan_out\[$chain\]" : $problem}]
}
set missing [expr {[llength $flops] - [array size on_chain]}]
verdict scan_coverage [expr {$missing == 0}] "$missing of [llength $flops] scan flops on no chain"
if {[llength $lengths] > 1} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    verdict scan_balance [expr {$spread <= 1}] "chain lengths $lengths"
}

array set enable_sinks {}
foreach target [reached [[$block findBTerm scan_en] getNet] SCE] {
    lassign $target kind object sense
    if {$kind eq "pin" && $sense == 1} {
        set enable_sinks($object) 1
    }
}
set unreached 0
foreach inst $flops {
    if {![info exists enable_sinks($inst)]} {
        incr unreached
    }
}
verdict scan_enable [expr {$unreached == 0}] "$unreached scan flops whose SCE scan_en does not reach"

# ROUTING LAYERS
set channel [open signoff/$design.limits.toml]
set limits [read $channel]
close $channel
regexp {\[routing\][^\[]*?top_layer\s*=\s*"([^"]+)"} $limits -> limit_layer
regexp {\[routing\][^\[]*?top_supply_layer\s*=\s*"([^"]+)"} $limits -> limit_supply_layer
set limit_level [[$tech findLayer $limit_layer] getRoutingLevel]
verdict routing_layers [expr {$highest_level <= $limit_level}] \
    "signals on $signal_layers, limit $limit_layer"
set clock_top [lindex [split $clock_layers -] 1]
verdict clock_layers [expr {[[$tech findLayer $clock_top] getRoutingLevel] <= $limit_level}] \
    "clocks on $clock_layers, limit $limit_layer"
verdict supply_layer [expr {$supply_pin_layer eq $limit_supply_layer}] \
    "supply pins on $supply_pin_layer, limit $limit_supply_layer"
if {[$block getMaxRoutingLayer] > 0} {
    set database_top [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
    verdict database_layers [expr {[$block getMaxRoutingLayer] <= $limit_level}] \
        "the database routes signals up to $database_top, limit $limit_layer"
}

puts "floorplan check: $checked items, $failed failed"
exit [expr {$failed > 0}]
