proc place_at {inst x y} {
    set master [$inst getMaster]
    $inst setLocation [expr {round($x * [dbu]) - [$master getWidth] / 2}] \
        [expr {round($y * [dbu]) - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# An instance at the free spot of its row nearest to where it stands, on the
# site grid and in the given orientation, fixed there against legalization.
# Spans are the x ranges, in database units, that fixed cells take in the row.
# Returns the range that the instance takes.
proc fix_in_row {inst orient spans} {
    set site [expr {round($::site_width * [dbu])}]
    set core_x [[[ord::get_db_block] getCoreArea] xMin]
    set width [[$inst getMaster] getWidth]
    lassign [$inst getLocation] x y
    set start [expr {$core_x + $site * round(double($x - $core_x) / $site)}]
    for {set step 0} {$step * $site < $width} {incr step} {
        foreach x [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
            set free 1
            foreach span $spans {
                lassign $span left right
                if {$x < $right && $x + $width > $left} {
                    set free 0
                }
            }
            if {$free} {
                $inst setOrient $orient
                $inst setLocation $x $y
                $inst setPlacementStatus FIRM
                return [list $x [expr {$x + $width}]]
            }
        }
    }
    error "no free spot in the row for [$inst getName]"
}

# X ranges, in database units, of the fixed instances in the row at y
proc fixed_spans {y} {
    set spans {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] in {FIRM FIXED LOCKED} && [lindex [$inst getLocation] 1] == $y} {
            set box [$inst getBBox]
            lappend spans [list [$box xMin] [$box xMax]]
        }
    }
    return $spans
}

# A clock buffer between a net and some of its loads, or all of them if none
# are given. The new net takes the name and the buffer the name with _buf,
# since a net and an instance of one name make node names in SPEF files that
# readers take for pins.
proc add_clock_buffer {name master net loads x y} {
    set block [ord::get_db_block]
    if {[llength $loads] == 0} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buf]
    set out [odb::dbNet_create $block $name]
    $out setSigType CLOCK
    foreach iterm $loads {
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect $out
    }
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $out
    place_at $inst $x $y
    return $inst
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc sink_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc late_arrival {iterm} {
    return [get_property [sink_pin $iterm] arrival_max_rise]
}

proc is_repeater {iterm} {
    return [regexp {__(clk)?(buf|inv)_[0-9]+$} [[[$iterm getInst] getMaster] getName]]
}

# Nets of a clock tree from a net down through its buffers and inverters.
proc tree_nets {net} {
    set nets {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [is_repeater $iterm]} {
                set next [output_net [$iterm getInst]]
                if {$next ne "NULL"} {
                    lappend pending $next
                }
            }
        }
    }
    return $nets
}

proc net_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![is_repeater $iterm]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

proc is_group_gate {iterm} {
    set inst [$iterm getInst]
    return [expr {[[$inst getMaster] getName] eq $::clock_gate_cell
        && [[$iterm getMTerm] getName] eq "CLK" && ![string match $::root_gate_pattern [string map {\\ {}} [$inst getName]]]}]
}

# Clock pins of registers and macros below a net, through the register
# groups' gates
proc clock_sinks {net} {
    set sinks {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach tree_net [tree_nets $net] {
            foreach iterm [net_sinks $tree_net] {
                if {[is_group_gate $iterm]} {
                    lappend pending [output_net [$iterm getInst]]
                } else {
                    lappend sinks $iterm
                }
            }
        }
    }
    return $sinks
}

proc root_gates {} {
    set gates {}
    foreach gate [insts_of_master $::clock_gate_cell] {
        if {[string match $::root_gate_pattern [string map {\\ {}} [$gate getName]]]} {
            lappend gates $gate
        }
    }
    return $gates
}

proc group_gates {} {
    set gates {}
    foreach gate [insts_of_master $::clock_gate_cell] {
        if {![string match $::root_gate_pattern [string map {\\ {}} [$gate getName]]]} {
            lappend gates $gate
        }
    }
    return $gates
}

proc leaf_nets {net} {
    set leaves {}
    foreach tree_net [tree_nets $net] {
        if {[llength [net_sinks $tree_net]]} {
            lappend leaves $tree_net
        }
    }
    return $leaves
}

proc mean_arrival {iterms} {
    set total 0.0
    foreach iterm $iterms {
        set total [expr {$total + [late_arrival $iterm]}]
    }
    return [expr {$total / [llength $iterms]}]
}

proc interpolate {xs ys x} {
    if {[llength $xs] == 1} {
        return [lindex $ys 0]
    }
    for {set i 1} {$i < [llength $xs] - 1 && [lindex $xs $i] < $x} {incr i} {}
    set x0 [lindex $xs [expr {$i - 1}]]
    set x1 [lindex $xs $i]
    set y0 [lindex $ys [expr {$i - 1}]]
    set y1 [lindex $ys $i]
    return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# Least and greatest insertion delay inside a hardened block at a given slew
# on its clock pin, from the rising clock tree paths of its timing view.
proc view_latency {lib_file pin slew} {
    set channel [open $lib_file]
    set text [read $channel]
    close $channel
    set start [string first "pin(\"$pin\")" $text]
    set values {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set at [string first "timing_type : $kind" $text $start]
        set table_pattern {cell_rise\((\w+)\)\s*\{\s*values\(([^)]*)\)}
        if {$at < 0 || ![regexp -start $at $table_pattern $text -> template table]} {
            error "$lib_file has no $kind on pin $pin"
        }
        set ys [split [string map {\" "" \\ "" " " "" \n ""} $table] ,]
        set xs 0
        if {$template ne "scalar"} {
            regexp "lu_table_template\\($template\\)\\s*\{\[^\}\]*index_1\\(\"(\[^\"\]*)\"\\)" $text -> index
            set xs [split $index ,]
        }
        lappend values [interpolate $xs $ys $slew]
    }
    return $values
}

proc late_slew {iterm} {
    return [get_property [sink_pin $iterm] slew_max_rise]
}

# Delay cells in front of one load until its late arrival comes within half a
# cell of the target. Returns the cells added.
proc delay_to {name master load target x y} {
    set cells {}
    estimate_parasitics -placement
    while {1} {
        set arrival [late_arrival $load]
        set inst [add_clock_buffer ${name}_[llength $cells] $master [$load getNet] [list $load] $x $y]
        estimate_parasitics -placement
        set step [expr {[late_arrival $load] - $arrival}]
        if {$arrival + $step / 2 > $target} {
            remove_clock_buffer $inst
            estimate_parasitics -placement
            break
        }
        lappend cells $inst
    }
    return $cells
}

proc remove_clock_buffer {inst} {
    set in [[$inst findITerm A] getNet]
    set out [output_net $inst]
    set loads {}
    foreach iterm [$out getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    odb::dbInst_destroy $inst
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $in
    }
    odb::dbNet_destroy $out
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Half the perimeter of the box around a net's pins, in microns
proc net_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [iterm_center $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc distance {a b} {
    lassign [iterm_center $a] ax ay
    lassign [iterm_center $b] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# A buffer of its own for a clock pin, beside the tree's leaf buffer nearest
# to it and fed from the same net, so that the pin is clocked with the
# registers of that leaf.
proc hang_on_leaf {name iterm root} {
    set leaf [[net_driver [nearest_leaf [leaf_nets $root] $iterm]] getInst]
    lassign [iterm_center [$leaf findITerm A]] x y
    add_clock_buffer $name [[$leaf getMaster] getName] [[$leaf findITerm A] getNet] [list $iterm] $x $y
}

proc nearest_leaf {leaves iterm} {
    set best ""
    foreach net $leaves {
        set length [distance [net_driver $net] $iterm]
        if {$best eq "" || $length < $best_length} {
            set best $net
            set best_length $length
        }
    }
    return $best
}

proc spread {values} {
    set total 0.0
    foreach value $values {
        set total [expr {$total + $value}]
    }
    return [format "%.3f to %.3f, mean %.3f" [tcl::mathfunc::min {*}$values] \
        [tcl::mathfunc::max {*}$values] [expr {$total / [llength $values]}]]
}

# Late clock arrivals: the partition pins and their spread, each tree of the
# top, the forwarded clock's port, and the flat spread, in which each partition counts
# with its pin arrival plus its view's insertion delay.
proc report_clock_balance {lanes lane_view roots port} {
    set flat {}
    set pins {}
    foreach lane $lanes {
        set pin [$lane findITerm clk]
        set arrival [late_arrival $pin]
        lassign [view_latency $lane_view clk [late_slew $pin]] least greatest
        puts [format "clock: %s pin %.3f ns, registers %.3f to %.3f ns" [$lane getName] $arrival \
            [expr {$arrival + $least}] [expr {$arrival + $greatest}]]
        lappend flat [expr {$arrival + $least}] [expr {$arrival + $greatest}]
        lappend pins $arrival
    }
    puts "clock: partition pins [spread $pins] ns"
    dict for {name input} $roots {
        set arrivals [lmap sink [clock_sinks [output_net [$input getInst]]] {late_arrival $sink}]
        puts "clock: $name tree [llength $arrivals] sinks, [spread $arrivals] ns"
        lappend flat {*}$arrivals
    }
    puts [format "clock: %s port %.3f ns" $port [port_arrival [get_ports $port]]]
    puts "clock: flat [spread $flat] ns"
}

proc port_arrival {port} {
    return [get_property $port arrival_max_rise]
}

# Repeaters from a net's driver towards one load, the first beside the driver
# so as not to load its net, at least one for every reach of the run, and as
# many as bring the late arrival at an end point within half a repeater of the
# mean arrival at some other sinks.
proc repeat_to {name master net load end sinks reach} {
    lassign [iterm_center [net_driver $net]] x0 y0
    lassign [iterm_center $load] x1 y1
    set least [expr {max(1, int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / $reach)))}]
    set best_gap ""
    for {set count $least} {$count <= 32} {incr count} {
        set cells [lay_repeaters $name $master $net $load $count]
        estimate_parasitics -placement
        set gap [expr {[port_arrival $end] - [mean_arrival $sinks]}]
        foreach inst [lreverse $cells] {
            remove_clock_buffer $inst
        }
        if {$best_gap eq "" || abs($gap) < abs($best_gap)} {
            set best_count $count
            set best_gap $gap
        }
        if {$gap > 0} {
            break
        }
    }
    set cells [lay_repeaters $name $master $net $load $best_count]
    estimate_parasitics -placement
    return $cells
}

proc lay_repeaters {name master net load count} {
    lassign [iterm_center [net_driver $net]] x0 y0
    lassign [iterm_center $load] x1 y1
    if {[$load getNet] eq "NULL"} {
        $load connect $net
    }
    set cells {}
    for {set i 1} {$i <= $count} {incr i} {
        set x [expr {$x0 + ($x1 - $x0) * ($i - 1) / double($count)}]
        set y [expr {$y0 + ($y1 - $y0) * ($i - 1) / double($count)}]
        lappend cells [add_clock_buffer ${name}_$i $master [$load getNet] [list $load] $x $y]
    }
    return $cells
}

# In shift every input counts from the mean register arrival of clk, the AXI
# ones too, while func times those from the s_axi_aclk pin. Their earliest
# arrival in shift is added beside func's, so that hold repair pads them for
# both modes. A forwarded clock that comes late at its pin left them unpadded
# in func and up to 0.82 ns short of removal at the AXI reset synchronizer in
# shift.
proc add_shift_input_hold {ports} {
    set_input_delay {*}[at_mean_arrival clk] -min 0.0 -add_delay $ports
}
