source flow/lib/spares.tcl

set scan_flop_pattern {^sky130_fd_sc_hd__se?df[a-z]+_[0-9]+$}
set plain_flop_pattern {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$}

# Spare flops stay out of the chains until a change puts them to use.
proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $::scan_flop_pattern [[$inst getMaster] getName]] && ![is_spare $inst]} {
            lappend flops $inst
        }
    }
    return $flops
}

# RESET SOURCES
# A flop whose output reaches an asynchronous reset or set pin (through
# buffers and inverters), or the reset pin of a hardened block, stays out of
# the chains, and so does the synchronizer stage that feeds it. Shifting a
# zero through one would reset the logic behind it in the middle of a shift.
# With rst_n and s_axi_aresetn held high during shift these flops hold 1.
set reset_pins {RESET_B SET_B}
set pass_cell_pattern {^sky130_fd_sc_hd__(buf|inv|clkbuf|clkinv|clkdlybuf4s[0-9]+)_[0-9]+$}

proc net_reaches_reset {net depth} {
    if {$net eq "NULL" || $depth > 12} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        set pin [[$iterm getMTerm] getName]
        if {$pin in $::reset_pins} {
            return 1
        }
        if {[$master isBlock] && $pin eq "rst_n"} {
            return 1
        }
        if {[regexp $::pass_cell_pattern [$master getName]]} {
            foreach out [[$iterm getInst] getITerms] {
                if {[$out isOutputSignal] && [net_reaches_reset [$out getNet] [expr {$depth + 1}]]} {
                    return 1
                }
            }
        }
    }
    return 0
}

proc reset_source_flops {} {
    set sources {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp $::plain_flop_pattern [[$inst getMaster] getName]]} {
            continue
        }
        set q [$inst findITerm Q]
        if {$q ne "NULL" && [net_reaches_reset [$q getNet] 0]} {
            dict set sources [$inst getName] 1
        }
    }

    # synchronizer stages ahead of a reset source
    foreach name [dict keys $sources] {
        set d [[[ord::get_db_block] findInst $name] findITerm D]
        if {$d eq "NULL" || [$d getNet] eq "NULL"} {
            continue
        }
        foreach iterm [[$d getNet] getITerms] {
            set driver [$iterm getInst]
            if {[$iterm isOutputSignal] && [regexp $::plain_flop_pattern [[$driver getMaster] getName]]} {
                dict set sources [$driver getName] 1
            }
        }
    }
    return [dict keys $sources]
}

# PARTITION CHAIN RETIMING
# At the top, the lane interface banks hold a plain flop at each end of every
# partition chain. Those flops are already links of the partition chains, so
# they are neither swapped nor stitched into the top's own.
set retiming_flop_pattern {^u_lane_if[0-9]+\\?/(lane_scan_in|scan_out)\\?\[}

proc retiming_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $::plain_flop_pattern [[$inst getMaster] getName]]
                && [regexp $::retiming_flop_pattern [$inst getName]]} {
            lappend flops [$inst getName]
        }
    }
    return $flops
}

# Every plain flop of the kit has a scan twin with the same pins plus SCD and
# SCE, so the instance is rebuilt on the twin under its own name.
proc scan_swap_flops {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set swapped 0
    set sources [reset_source_flops]
    set retiming [retiming_flops]
    set kept [concat $sources $retiming]
    foreach inst [$block getInsts] {
        if {![regexp $::plain_flop_pattern [[$inst getMaster] getName] -> base]} {
            continue
        }
        if {[$inst getName] in $kept} {
            continue
        }
        set scan_master [$db findMaster sky130_fd_sc_hd__s$base]
        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $scan_master $name]
        foreach {pin net} $connections {
            [$scan_inst findITerm $pin] connect $net
        }
        incr swapped
    }
    puts "scan: $swapped flops swapped to scan flops, [llength $sources] reset sources left out: $sources"
    puts "scan: [llength $retiming] partition chain retiming flops left out"
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_sync_first_stage {inst} {
    set name [$inst getName]
    if {![regexp {^(.*)stage1(.*)$} $name -> head tail]} {
        return 0
    }
    return [expr {[[ord::get_db_block] findInst ${head}stage2$tail] ne "NULL"}]
}

proc can_end_chain {inst} {
    if {[is_sync_first_stage $inst]} {
        return 0
    }
    set net [[$inst findITerm Q] getNet]
    return [expr {$net eq "NULL" || [llength [$net getBTerms]] == 0}]
}

# Order one chain's flops as a U: away from the scan ports on one half of the
# stripe and back on the other, snaking across bands of the given height.
proc chain_order {flops edge band} {
    lassign [lmap side [die_box] {expr {round($side * [dbu])}}] lx ly ux uy
    set band [expr {$band * [dbu]}]
    set entries {}
    foreach inst $flops {
        lassign [inst_center $inst] x y
        set depth [dict get [dict create north [expr {$uy - $y}] south [expr {$y - $ly}] \
            west [expr {$x - $lx}] east [expr {$ux - $x}]] $edge]
        set across [expr {$edge in {north south} ? $x : $y}]
        lappend entries [list $inst [expr {int($depth / $band)}] $across]
    }
    set entries [lsort -integer -index 2 $entries]
    set half [expr {[llength $entries] / 2}]
    set order {}
    foreach part [list [lrange $entries 0 [expr {$half - 1}]] [lrange $entries $half end]] \
            direction {-increasing -decreasing} {
        set bands {}
        foreach entry $part {
            dict lappend bands [lindex $entry 1] $entry
        }
        foreach band_index [lsort -integer $direction [dict keys $bands]] {
            set sense [expr {$band_index % 2 ? "-decreasing" : "-increasing"}]
            foreach entry [lsort -integer -index 2 $sense [dict get $bands $band_index]] {
                lappend order [lindex $entry 0]
            }
        }
    }
    return $order
}

# Drop the cells that only fed a net which lost its last load.
proc remove_unloaded_cone {net} {
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[$net isSpecial] || [llength [$net getBTerms]]} {
            continue
        }
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads} {
            continue
        }
        if {$driver ne ""} {
            set inputs {}
            set used 0
            foreach iterm [$driver getITerms] {
                set other [$iterm getNet]
                if {$other eq "NULL" || [$other isSpecial]} {
                    continue
                }
                if {[$iterm isInputSignal]} {
                    lappend inputs $other
                } elseif {$other ne $net && [llength [$other getITerms]] + [llength [$other getBTerms]] > 1} {
                    set used 1
                }
            }
            if {$used} {
                continue
            }
            odb::dbInst_destroy $driver
            lappend pending {*}$inputs
        }
        odb::dbNet_destroy $net
    }
}

# Stripes across the scan edge, one chain each with equal counts, so that
# both ends of every chain lie near the edge that holds its ports.
proc scan_stitch {chain_count edge band} {
    set block [ord::get_db_block]
    set enable [[$block findBTerm scan_en] getNet]
    set flops {}
    foreach inst [scan_flops] {
        lassign [inst_center $inst] x y
        lappend flops [list $inst [expr {$edge in {north south} ? $x : $y}]]
    }
    set flops [lsort -integer -index 1 $flops]
    set total [llength $flops]
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set first [expr {$total * $chain / $chain_count}]
        set last [expr {$total * ($chain + 1) / $chain_count - 1}]
        set members {}
        foreach entry [lrange $flops $first $last] {
            lappend members [lindex $entry 0]
        }
        set order [chain_order $members $edge $band]

        # chain end
        for {set end [expr {[llength $order] - 1}]} {$end >= 0} {incr end -1} {
            if {[can_end_chain [lindex $order $end]]} {
                break
            }
        }
        set tail [lindex $order $end]
        set order [concat [lreplace $order $end $end] [list $tail]]

        # links
        set previous [[$block findBTerm scan_in\[$chain\]] getNet]
        foreach inst $order {
            set scan_data [$inst findITerm SCD]
            set scan_enable [$inst findITerm SCE]
            foreach iterm [list $scan_data $scan_enable] {
                if {[$iterm getNet] ne "NULL"} {
                    $iterm disconnect
                }
            }
            $scan_data connect $previous
            $scan_enable connect $enable
            set q [$inst findITerm Q]
            set previous [$q getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block [$inst getName]_scan_q]
                $q connect $previous
            }
        }

        # scan output
        set port [$block findBTerm scan_out\[$chain\]]
        set old [$port getNet]
        $port disconnect
        $port connect $previous
        if {$old ne "NULL"} {
            remove_unloaded_cone $old
        }
        puts "scan: chain $chain has [llength $order] flops, ends on [$tail getName]"
    }
}
