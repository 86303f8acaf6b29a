foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(DB)
read_sdc $::env(SDC)
source $::env(RC)
set_propagated_clock [all_clocks]

# The last slew repair of the routing stage runs with both test ports free,
# so their trees are timed here too. Derates are taken off so that arrivals
# differ by the wire delay alone. A port's arrival comes ahead of its driving
# cell, so nets driven from ports get no wire delay.
unset_case_analysis [get_ports {scan_en test_mode}]
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# WIRE PARASITICS
# The extraction rules go through the router hook, as in the clock and
# routing stages. They must come after the platform's wire settings, which
# would end them.
set parasitics $::env(PARASITICS)
if {[info exists ::env(WIRE_LAYER)] && $::env(WIRE_LAYER) ne ""} {
    set_wire_rc -signal -layer $::env(WIRE_LAYER)
}
if {[info exists ::env(RULES)] && $::env(RULES) ne ""} {
    source $::env(ROUTER_HOOKS)
    use_extraction_rules $::env(RULES)
}
switch $parasitics {
    placement {
        estimate_parasitics -placement
    }
    global_routing {
        estimate_parasitics -global_routing
    }
    extraction {
        read_spef $::env(SPEF)
    }
    default {
        error "PARASITICS is placement, global_routing or extraction, not $parasitics"
    }
}

# ROUTED LENGTH BY LAYER
# Patches and vias are left out, and each segment counts from centre to
# centre of its ends.
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
proc routed_lengths {net} {
    set lengths {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $lengths
    }
    $::shapes begin $wire
    while {[$::shapes next $::shape]} {
        if {[$::shape isVia] || [$::shapes isPatch]} {
            continue
        }
        set dx [$::shape getDX]
        set dy [$::shape getDY]
        dict incr lengths [[$::shape getTechLayer] getName] [expr {max($dx, $dy) - min($dx, $dy)}]
    }
    return $lengths
}

# Untimed pins report an infinite arrival, which is taken as no value.
proc value {object property} {
    if {[catch {get_property $object $property} result] || ![string is double -strict $result]
            || abs($result) > 1e6} {
        return ""
    }
    return $result
}

proc wire_delay {driver load} {
    set delay ""
    foreach edge {rise fall} {
        set from [value $driver arrival_max_$edge]
        set to [value $load arrival_max_$edge]
        if {$from ne "" && $to ne "" && ($delay eq "" || $to - $from > $delay)} {
            set delay [expr {$to - $from}]
        }
    }
    return $delay
}

proc field {number format} {
    if {$number eq ""} {
        return -
    }
    return [format $format $number]
}

# NET TABLE
# The signature covers every pin and its cell, so a net that repair resized
# or split no longer matches. Antenna diodes are left out of it, and a net
# that only gained diodes still matches its earlier self.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set table [open $::env(TABLE) w]
puts $table "net driver driver_cell loads signature length layer wire_cap total_cap slew worst_load wire_delay"
set written 0
set skipped [dict create supply 0 clock 0 open 0]
foreach net [get_nets *] {
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] in {POWER GROUND} || [$db_net isSpecial]} {
        dict incr skipped supply
        continue
    }

    set driver ""
    set driver_cell ""
    set loads {}
    set names {}
    foreach pin [get_pins -of_objects $net] {
        set master [get_property [get_property $pin instance] ref_name]
        if {![string match *__diode_* $master]} {
            lappend names "[get_full_name $pin]:$master"
        }
        if {[get_property $pin direction] eq "output"} {
            set driver $pin
            set driver_cell $master
        } elseif {[get_property $pin direction] eq "input"} {
            lappend loads $pin
        }
    }
    foreach port [get_ports -quiet -of_objects $net] {
        lappend names [get_full_name $port]
        if {[get_property $port direction] eq "input"} {
            set driver $port
            set driver_cell port
        } else {
            lappend loads $port
        }
    }
    if {$driver eq "" || ![llength $loads]} {
        dict incr skipped open
        continue
    }
    set driver_pin [expr {$driver_cell eq "port" ? [sta::get_port_pin $driver] : $driver}]
    if {[$db_net getSigType] eq "CLOCK" || [get_property $driver_pin is_clock]} {
        dict incr skipped clock
        continue
    }

    set worst_slew ""
    set worst_load -
    set farthest ""
    foreach load $loads {
        set slew [value $load slew_max]
        if {$slew ne "" && ($worst_slew eq "" || $slew > $worst_slew)} {
            set worst_slew $slew
            set worst_load [get_full_name $load]
        }
        set delay [wire_delay $driver $load]
        if {$delay ne "" && $driver_cell ne "port" && ($farthest eq "" || $delay > $farthest)} {
            set farthest $delay
        }
    }

    set length ""
    set layer -
    set lengths [routed_lengths $db_net]
    if {[dict size $lengths]} {
        set length 0
        set longest 0
        dict for {name run} $lengths {
            incr length $run
            if {$run > $longest} {
                set longest $run
                set layer $name
            }
        }
        set length [expr {$length / double($dbu)}]
    }

    puts $table [join [list [get_full_name $net] [get_full_name $driver] $driver_cell [llength $loads] \
        [format %08x [zlib crc32 [join [lsort $names] " "]]] [field $length %.2f] $layer \
        [field [value $net wire_capacitance] %.6f] [field [value $net capacitance] %.6f] \
        [field $worst_slew %.4f] $worst_load [field $farthest %.6f]] " "]
    incr written
}
close $table
puts "wrote $written nets to $::env(TABLE) ($parasitics); skipped [dict get $skipped supply] supply,\
    [dict get $skipped clock] clock and [dict get $skipped open] undriven or unloaded nets"
exit
