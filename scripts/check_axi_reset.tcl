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

proc finish {} {
    note "axi reset check of $::env(DESIGN): $::checked items, $::failed failed"
    close $::report
    exit [expr {$::failed > 0}]
}

# A cell's kind and the roles of its pins, from the checks of its Liberty
# view: a load pin has a setup or hold check, an async pin a recovery or
# removal check, and a clock pin is the reference of either. Flops, latches,
# clock gates and memories are all sequential this way. A cell with no view
# is a black box.
proc cell_kind {cell} {
    set master [get_property $cell ref_name]
    if {![dict exists $::kinds $master]} {
        set libcell [get_lib_cells -quiet -of_objects $cell]
        if {$libcell eq ""} {
            dict set ::kinds $master {black_box {}}
        } else {
            set roles {}
            foreach edge [get_timing_edges -of_objects $cell] {
                set name [get_property $edge full_name]
                set from [get_property [get_property $edge from_pin] lib_pin_name]
                set to [get_property [get_property $edge to_pin] lib_pin_name]
                if {[regexp { (setup|hold)$} $name]} {
                    dict set roles $to load
                    dict set roles $from clock
                } elseif {[regexp { (recovery|removal)$} $name]} {
                    dict set roles $to async
                    dict set roles $from clock
                }
            }
            set kind combinational
            if {[dict size $roles] > 0 || [get_property $libcell is_sequential] \
                || [get_property $libcell is_memory]} {
                set kind sequential
            }
            dict set ::kinds $master [list $kind $roles]
        }
    }
    return [dict get $::kinds $master]
}

proc outputs {cell} {
    return [get_pins -quiet -of_objects $cell -filter "direction == output"]
}

# The inputs of sequential cells and black boxes that the drivers reach
# through combinational cells, as {cell pin role}. An input of a sequential
# cell that no check names counts as a load.
proc cone {drivers} {
    set stops {}
    set seen [dict create]
    set queue {}
    foreach driver $drivers {
        lappend queue {*}[get_nets -quiet -of_objects $driver]
    }
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        set net_name [get_full_name $net]
        if {[dict exists $seen $net_name]} {
            continue
        }
        dict set seen $net_name 1
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[get_property $pin direction] eq "output"} {
                continue
            }
            set cell [get_cells -of_objects $pin]
            set port [get_property $pin lib_pin_name]
            lassign [cell_kind $cell] kind roles
            if {$kind eq "combinational"} {
                foreach output [outputs $cell] {
                    lappend queue {*}[get_nets -quiet -of_objects $output]
                }
            } elseif {$kind eq "black_box"} {
                lappend stops [list $cell $port black_box]
            } elseif {[dict exists $roles $port]} {
                lappend stops [list $cell $port [dict get $roles $port]]
            } else {
                lappend stops [list $cell $port load]
            }
        }
    }
    return $stops
}

# SETTINGS
set reset_port s_axi_aresetn
set synchronizer {u_ctrl/u_clk_rst/u_axi_rst_sync/*}

# The first flop of a synchronizer samples the AXI reset at any time on
# purpose, and its second flop gives it a clock cycle to settle.
set first_stages {u_ctrl/u_clk_rst/u_axi_state_sync/stage1*}

# The flop that decides whether a write acts samples the synchronized AXI
# reset at any time on purpose too. Its output is used only at the next
# axi_clk edge, which gives it a whole cycle to settle.
set deciding_flop {u_ctrl/u_axi/write_take$*}
set write_ready {u_ctrl/u_axi/write_ready$*}

set report [open $::env(REPORT) w]
set checked 0
set failed 0
set kinds [dict create]

# DESIGN
set load_error [catch {
    foreach lib $::env(LIBS) {
        read_liberty $lib
    }
    read_verilog $::env(NETLIST)
    link_design $::env(DESIGN)
} message]
if {$load_error} {
    verdict inputs 0 "$::env(NETLIST) does not load: [lindex [split $message \n] 0]"
    finish
}

# Only the partitions may lack a view. Any other cell without one would hide
# its fan-out, so it fails the check.
set black_boxes {}
set missing {}
foreach cell [get_cells *] {
    if {[get_lib_cells -quiet -of_objects $cell] eq ""} {
        if {[get_property $cell ref_name] in $::env(BLACK_BOXES)} {
            lappend black_boxes [get_full_name $cell]
        } else {
            lappend missing "[get_full_name $cell] ([get_property $cell ref_name])"
        }
    }
}
set detail "[file tail $::env(NETLIST)], [llength [get_cells *]] cells, black boxes:\
    [expr {[llength $black_boxes] ? [join [lsort $black_boxes] {, }] : {none}}]"
if {[llength $missing] > 0} {
    set detail "no view for [join [lrange [lsort $missing] 0 9] {, }]"
}
verdict inputs [expr {[llength $missing] == 0}] $detail
if {[llength $missing] > 0} {
    finish
}

# RESET DOMAIN
# The cells whose clear or set the port reaches through combinational cells
# and through the synchronizer's flops
set port [get_ports -quiet $reset_port]
set synchronizer_flops {}
foreach cell [get_cells -quiet $synchronizer] {
    if {[lindex [cell_kind $cell] 0] eq "sequential"} {
        dict set synchronizer_flops [get_full_name $cell] $cell
    }
}

set domain [dict create]
set followed [dict create]
set entered [dict create]

# Only the synchronizer may see the port itself.
set port_samples [dict create]
if {$port ne ""} {
    foreach stop [cone $port] {
        lassign $stop cell pin role
        set name [get_full_name $cell]
        if {$role ne "async" && $role ne "black_box" && ![dict exists $synchronizer_flops $name]} {
            dict lappend port_samples $name $pin
        }
    }
}

set drivers $port
while {[llength $drivers] > 0} {
    set stops [cone $drivers]
    set drivers {}
    foreach stop $stops {
        lassign $stop cell pin role
        set name [get_full_name $cell]
        if {$role eq "async"} {
            dict set domain $name $cell
        } elseif {$role eq "black_box"} {
            dict set entered $name/$pin 1
        }
        if {[dict exists $synchronizer_flops $name] && ![dict exists $followed $name]} {
            dict set followed $name 1
            lappend drivers {*}[outputs $cell]
        }
    }
}

set lost {}
dict for {name cell} $synchronizer_flops {
    if {![dict exists $domain $name]} {
        lappend lost $name
    }
}
if {$port eq ""} {
    set detail "the design has no port $reset_port"
} elseif {[dict size $synchronizer_flops] == 0} {
    set detail "no flop matches $synchronizer"
} elseif {[llength $lost] > 0} {
    set detail "$reset_port does not clear [join [lsort $lost] {, }]"
} else {
    set detail "[join [lsort [dict keys $synchronizer_flops]] {, }]"
}
verdict synchronizer [expr {$port ne "" && [dict size $synchronizer_flops] > 0 && [llength $lost] == 0}] $detail

foreach name [lsort [dict keys $domain]] {
    puts "domain $name"
}
verdict domain [expr {[dict size $domain] > 0}] \
    "[dict size $domain] sequential cells cleared or set from $reset_port"
foreach name [lsort [dict keys $port_samples]] {
    verdict $name 0 "[join [lsort -unique [dict get $port_samples $name]] {, }] from $reset_port itself"
}
if {[dict size $domain] == 0} {
    finish
}

# LOADS OUTSIDE THE DOMAIN
# Every sequential cell outside the domain with a domain cell in the cone of
# one of its load pins, paired with that cell
set pairs [dict create]
dict for {source cell} $domain {
    foreach stop [cone [outputs $cell]] {
        lassign $stop target pin role
        set name [get_full_name $target]
        if {$role eq "black_box"} {
            dict set entered $name/$pin 1
        } elseif {$role eq "load" && ![dict exists $domain $name]} {
            dict lappend pairs [list $name $source] $pin
        }
    }
}

foreach pair [lsort -index 0 [lsort -index 1 [dict keys $pairs]]] {
    lassign $pair target source
    set detail "[join [lsort -unique [dict get $pairs $pair]] {, }] from $source"
    set first_stage 0
    foreach pattern $first_stages {
        if {[string match $pattern $target]} {
            set first_stage 1
        }
    }
    set deciding [string match $deciding_flop $target]
    if {$first_stage} {
        verdict $target 1 "first stage of a synchronizer, $detail"
    } elseif {$deciding} {
        verdict $target 1 "decides whether a write acts, $detail"
    } else {
        verdict $target 0 $detail
    }
}

# DECIDING FLOP
# Exactly one flop decides, its data samples the synchronized AXI reset, and
# every sequential cell that its output reaches is clocked from its own
# clock net, so the decision settles for a whole axi_clk cycle.
proc clock_net {cell} {
    lassign [cell_kind $cell] kind roles
    foreach pin [get_pins -quiet -of_objects $cell] {
        set name [get_property $pin lib_pin_name]
        if {[dict exists $roles $name] && [dict get $roles $name] eq "clock"} {
            set net [get_nets -quiet -of_objects $pin]
            if {$net ne ""} {
                return [get_full_name $net]
            }
        }
    }
    return ""
}

set deciding_cells [get_cells -quiet $deciding_flop]
if {[llength $deciding_cells] != 1} {
    verdict deciding_flop 0 "[llength $deciding_cells] cells match $deciding_flop, one expected"
} else {
    set decider [get_full_name $deciding_cells]
    set sampled 0
    foreach pair [dict keys $pairs] {
        lassign $pair target source
        if {$target eq $decider && [dict exists $synchronizer_flops $source]} {
            incr sampled
        }
    }
    verdict deciding_flop [expr {$sampled > 0}] \
        [expr {$sampled > 0 ? "$decider samples the synchronized AXI reset" \
                            : "$decider does not sample the synchronized AXI reset"}]

    set decider_clock [clock_net $deciding_cells]
    set reached 0
    set early [dict create]
    foreach stop [cone [outputs $deciding_cells]] {
        lassign $stop target pin role
        set name [get_full_name $target]
        if {$role eq "black_box"} {
            dict lappend early $name "$pin of a black box"
            continue
        }
        set target_clock [clock_net $target]
        if {$decider_clock eq "" || $target_clock ne $decider_clock} {
            dict lappend early $name "$pin clocked from [expr {$target_clock eq {} ? {no net} : $target_clock}]"
        } else {
            incr reached
        }
    }
    verdict deciding_loads [expr {[dict size $early] == 0 && $reached > 0}] \
        "$reached loads clocked from [expr {$decider_clock eq {} ? {no net} : $decider_clock}],\
        [dict size $early] others"
    foreach name [lsort [dict keys $early]] {
        verdict $name 0 "[join [lsort -unique [dict get $early $name]] {, }], from $decider"
    }
}

# WRITE CHANNEL
# Only the slave's write registers, and flops that the AXI reset clears, may
# load from the address, data or strobes at the port. Every other register
# takes a write from the write registers, one edge after the flop that
# decides whether the handshake took place, so it never sees what a master
# drives during its reset.
set write_ports [get_ports -quiet {s_axi_awaddr* s_axi_wdata* s_axi_wstrb*}]
set write_registers {u_ctrl/u_axi/write_addr* u_ctrl/u_axi/write_data* u_ctrl/u_axi/write_strb*}

set taken 0
set port_loads [dict create]
foreach port $write_ports {
    foreach stop [cone $port] {
        lassign $stop target pin role
        set name [get_full_name $target]
        if {$role eq "black_box"} {
            dict set entered $name/$pin 1
            continue
        }
        if {$role ne "load" || [dict exists $domain $name]} {
            continue
        }
        set register 0
        foreach pattern $write_registers {
            if {[string match $pattern $name]} {
                set register 1
            }
        }
        if {$register} {
            incr taken
        } else {
            dict lappend port_loads $name "$pin from [get_full_name $port]"
        }
    }
}

verdict write_registers [expr {[llength $write_ports] > 0 && $taken > 0}] \
    "[llength $write_ports] write ports, $taken loads in the slave's write registers"

# The write registers load only in a cycle in which the slave raises
# AWREADY, so their load enable comes from the internal ready.
set enabled [dict create]
foreach cell [get_cells -quiet $write_ready] {
    foreach stop [cone [outputs $cell]] {
        dict set enabled [get_full_name [lindex $stop 0]] 1
    }
}
set unready {}
set register_count 0
foreach pattern $write_registers {
    foreach cell [get_cells -quiet $pattern] {
        if {[lindex [cell_kind $cell] 0] ne "sequential"} {
            continue
        }
        incr register_count
        if {![dict exists $enabled [get_full_name $cell]]} {
            lappend unready [get_full_name $cell]
        }
    }
}
verdict write_enable [expr {$register_count > 0 && [dict size $enabled] > 0 && [llength $unready] == 0}] \
    "$register_count write registers, [llength $unready] not loaded with $write_ready"
foreach name [lsort $unready] {
    verdict $name 0 "a write register that loads without the internal ready"
}
foreach name [lsort [dict keys $port_loads]] {
    verdict $name 0 [join [lsort -unique [dict get $port_loads $name]] {, }]
}

# The partitions' own flops are not seen here.
set boxes [dict create]
foreach pin [dict keys $entered] {
    dict incr boxes [file dirname $pin]
}
foreach box [lsort [dict keys $boxes]] {
    note "NOTE not followed into black box $box: [dict get $boxes $box] input pins"
}

finish
