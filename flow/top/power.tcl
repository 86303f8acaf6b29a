# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^(VPWR|VPB|vccd1|VDD)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB|vssd1|VSS)$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP TRACKS
# The met5 straps take their offset from the lowest ground strap of a
# partition, so that every strap meets a partition pin end to end.
set lane [lindex [insts_of_master $lane_master] 0]
set lowest ""
foreach mpin [[[$lane getMaster] findMTerm VSS] getMPins] {
    foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "met5"} {
            set centre [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$lowest eq "" || $centre < $lowest} {
                set lowest $centre
            }
        }
    }
}
set lane_strap [expr {[microns [lindex [$lane getLocation] 1]] + [microns $lowest]}]
set met5_offset [expr {fmod($lane_strap - $core_margin_y, $met5_pitch)}]

# The met5 routing tracks are laid in step with the straps, as the branch
# keep-outs of the clock H assume. The platform's tracks lie 1.02 um off the
# straps, and on them the router took the H off its band onto met4 wherever
# it did not itself route in step with the straps (release 2.1's first
# layout: partition pins 0.087 ns apart, against 0.028 ns).
set met5 [[ord::get_db_tech] findLayer met5]
set old_grid [[ord::get_db_block] findTrackGrid $met5]
lassign [$old_grid getGridPatternX 0] x_origin x_count x_step
odb::dbTrackGrid_destroy $old_grid
set track_pitch [microns $x_step]
make_tracks met5 -x_offset [microns $x_origin] -x_pitch $track_pitch \
    -y_offset [expr {fmod($lane_strap, $track_pitch)}] -y_pitch $track_pitch

# CORE GRID
define_pdn_grid -name core_grid -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core_grid -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $met4_width -pitch $met4_pitch \
    -offset [expr {$met4_pitch / 2}]
add_pdn_stripe -grid core_grid -layer met5 -width $met5_width -pitch $met5_pitch \
    -offset $met5_offset -extend_to_boundary
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# LINE-BUFFER RINGS
define_pdn_grid -name linebuf_grid -voltage_domains CORE -macro -cells $linebuf_macro \
    -grid_over_boundary
add_pdn_connect -grid linebuf_grid -layers {met4 met5}

pdngen

# STRAP JOINTS
# The grid keeps its spacing to the partitions' met5 blockage, so each strap
# stops short of the partition pin on the same track. A bridge on met5 closes
# every such gap and overlaps the pin. A strap with no partition pin on its
# track is left alone, since the partition's met5 blockage lies there.
set block [ord::get_db_block]
set met5 [[ord::get_db_tech] findLayer met5]
set reach [expr {round(3 * $met5_width * [dbu])}]
set joints 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set swire [lindex [$net getSWires] 0]
    set strap_ends {}
    foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $met5 && [$box getDX] > [$box getDY]} {
            lappend strap_ends [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
        }
    }
    set pin_tracks {}
    foreach mpin [[[[lindex [insts_of_master $lane_master] 0] getMaster] findMTerm $net_name] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] eq $met5} {
                lappend pin_tracks [list [$box yMin] [$box yMax]]
            }
        }
    }
    foreach lane [insts_of_master $lane_master] {
        set lane_box [$lane getBBox]
        set lane_y [lindex [$lane getLocation] 1]
        foreach end $strap_ends {
            lassign $end y0 y1 x0 x1
            set on_pin 0
            foreach track $pin_tracks {
                lassign $track pin_y0 pin_y1
                if {$y0 >= $lane_y + $pin_y0 && $y1 <= $lane_y + $pin_y1} {
                    set on_pin 1
                }
            }
            if {!$on_pin} {
                continue
            }
            set west_gap [expr {[$lane_box xMin] - $x1}]
            set east_gap [expr {$x0 - [$lane_box xMax]}]
            set overlap [expr {round($met5_width * [dbu])}]
            if {$west_gap > 0 && $west_gap <= $reach} {
                odb::dbSBox_create $swire $met5 $x1 $y0 [expr {[$lane_box xMin] + $overlap}] $y1 STRIPE
                incr joints
            }
            if {$east_gap > 0 && $east_gap <= $reach} {
                odb::dbSBox_create $swire $met5 [expr {[$lane_box xMax] - $overlap}] $y0 $x0 $y1 STRIPE
                incr joints
            }
        }
    }
}
puts "power: $joints strap joints to the partitions"

# EDGE STUBS
# In the partition row the outer partitions' met5 pins stop short of the die
# edge. A stub on each of their tracks carries the strap to the edge, where
# the chip's grid meets the block.
set die [$block getDieArea]
set lanes_by_x [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
    [insts_of_master $lane_master]]
set west_lane [lindex $lanes_by_x 0]
set east_lane [lindex $lanes_by_x end]
set overlap [expr {round($met5_width * [dbu])}]
set stubs 0
foreach net_name {VDD VSS} {
    set swire [lindex [[$block findNet $net_name] getSWires] 0]
    foreach mpin [[[$west_lane getMaster] findMTerm $net_name] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne $met5 || [$box getDX] < 100 * [dbu]} {
                continue
            }
            # A pin that stops short of the partition's edge gets no stub.
            set y0 [expr {[lindex [$west_lane getLocation] 1] + [$box yMin]}]
            set y1 [expr {[lindex [$west_lane getLocation] 1] + [$box yMax]}]
            if {[$box xMin] <= $overlap} {
                odb::dbSBox_create $swire $met5 [$die xMin] $y0 [expr {[[$west_lane getBBox] xMin] + $overlap}] $y1 STRIPE
                incr stubs
            }
            if {[$box xMax] >= [[$east_lane getMaster] getWidth] - $overlap} {
                odb::dbSBox_create $swire $met5 [expr {[[$east_lane getBBox] xMax] - $overlap}] $y0 [$die xMax] $y1 STRIPE
                incr stubs
            }
        }
    }
}
puts "power: $stubs met5 stubs from the outer partitions to the die edge"
check_power_grid -net VDD
check_power_grid -net VSS
