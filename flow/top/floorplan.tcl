source $::env(SETUP)
source flow/lib/design.tcl
source flow/lib/pins.tcl
source flow/lib/scan.tcl

load_netlist
set block [ord::get_db_block]

# OUTLINE
# Partitions and line buffers are taken in name order, u_lane0 in the west.
set lanes [insts_of_master $lane_master]
set linebufs [insts_of_master $linebuf_macro]
if {[llength $lanes] != $lane_count || [llength $linebufs] != $lane_count} {
    error "[llength $lanes] $lane_master and [llength $linebufs] $linebuf_macro, $lane_count of each expected"
}
set lane_master_cell [[lindex $lanes 0] getMaster]
set lane_width [microns [$lane_master_cell getWidth]]
set lane_height [microns [$lane_master_cell getHeight]]
set core_width [expr {$lane_count * $lane_width + ($lane_count - 1) * $lane_channel}]
set core_height [expr {$core_rows * $row_height}]
set core_ux [expr {$core_margin_x + $core_width}]
set core_uy [expr {$core_margin_y + $core_height}]
set die_width [expr {$core_ux + $core_margin_x}]
set die_height [expr {$core_uy + $core_margin_y}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y $core_ux $core_uy]
source $platform_dir/make_tracks.tcl

# PARTITIONS
set lane_y [expr {$core_margin_y + $lane_strip_rows * $row_height}]
for {set k 0} {$k < $lane_count} {incr k} {
    set lane [lindex $lanes $k]
    set lane_x($k) [expr {$core_margin_x + $k * ($lane_width + $lane_channel)}]
    place_macro -macro_name [$lane getName] -location [list $lane_x($k) $lane_y] -orientation R0 -exact
    $lane setPlacementStatus FIRM
}

# LINE-BUFFER MACROS
# Centred over their lane, with a band of rows above the halo for the
# registers between the read port and the ol_ pins.
set lane_top [expr {$lane_y + $lane_height}]
for {set k 0} {$k < $lane_count} {incr k} {
    set linebuf($k) [lindex $linebufs $k]
    set macro_width [microns [[$linebuf($k) getMaster] getWidth]]
    set macro_height [microns [[$linebuf($k) getMaster] getHeight]]
    set macro_x [expr {$lane_x($k) + ($lane_width - $macro_width) / 2}]
    set macro_x [expr {$core_margin_x + $site_width * round(($macro_x - $core_margin_x) / $site_width)}]
    set macro_top [expr {$core_uy - $macro_halo - $north_band_rows * $row_height - $macro_row_offset}]
    set macro_top [expr {$macro_row_grid * floor($macro_top / $macro_row_grid) + $macro_row_offset}]
    set macro_y [expr {$macro_top - $macro_height}]
    place_macro -macro_name [$linebuf($k) getName] -location [list $macro_x $macro_y] -orientation R0 -exact
    $linebuf($k) setPlacementStatus FIRM
    set_halo $linebuf($k) $macro_halo
}

# SOUTH PINS
# Each lane's front-end bits drop straight below its own pins.
foreach bus {fe_data fe_err fe_dfe_tap fe_slicer_ref fe_ctle fe_pi_code} {
    set ports [bus_ports $bus]
    set width [expr {[llength $ports] / $lane_count}]
    foreach port $ports {
        set bit [bit_index $port]
        set lane [lindex $lanes [expr {$bit / $width}]]
        lassign [iterm_center [$lane findITerm $bus\[[expr {$bit % $width}]\]]] x y
        pin_on_edge $port south $x $pin_layer
    }
}
pin_on_edge clk south [expr {$lane_x(2) - $lane_channel / 2}] $pin_layer

# NORTH PINS
# A lane's quarter of the line word leaves above its macro's dout1 pins.
foreach port [bus_ports ol_data] {
    set bit [bit_index $port]
    set k [expr {$bit / 32}]
    lassign [iterm_center [$linebuf($k) findITerm dout1\[[expr {$bit % 32}]\]]] x y
    pin_on_edge $port north $x $pin_layer
}
set middle [expr {$die_width / 2}]
spread_pins {ol_sol ol_valid} north [expr {$middle - 10}] [expr {$middle + 10}] $pin_layer

# WEST PINS
# u_lane0 fills the west edge up to its top, so every west pin lies above it,
# the AXI port to the north and the rest below it.
set west_ports [concat [prefix_ports $west_prefixes] [prefix_ports $axi_prefixes]]
spread_pins $west_ports west [expr {$lane_top + $pin_edge_margin}] \
    [expr {$die_height - $pin_edge_margin}] $side_pin_layer
if {[llength [unplaced_ports]]} {
    error "ports without a place: [unplaced_ports]"
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -row_min_width $short_row

# POWER GRID
source flow/top/power.tcl

# SCAN FLOPS
scan_swap_flops
global_connect

# READOUT REGISTERS
for {set k 0} {$k < $lane_count} {incr k} {
    hold_readout_registers $linebuf($k) $macro_halo $pin_edge_margin readout_registers_$k
}

# SCAN RETIMING FLOPS
# The flops at both ends of every lane chain stand beside their scan ports on
# the west edge, so the ports keep the specification's 6.667 ns outside and
# the hop across the die falls on the lane side, inside the partition's scan
# budget. They are fixed there for global placement and join their region
# after it.
set retiming_names [retiming_flops]
set retiming_ys {}
foreach name $retiming_names {
    set inst [$block findInst $name]
    set port_y ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "D"} {
            set net [$iterm getNet]
            if {$net ne "NULL" && [llength [$net getBTerms]]} {
                set bpin [lindex [[lindex [$net getBTerms] 0] getBPins] 0]
                set box [$bpin getBBox]
                set port_y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
    }
    if {$port_y eq ""} {
        error "$name reaches no scan port"
    }
    set row [expr {round(($port_y - $core_margin_y) / $row_height)}]
    $inst setLocation [expr {round(($core_margin_x + $scan_retiming_inset) * [dbu])}] \
        [expr {round(($core_margin_y + $row * $row_height) * [dbu])}]
    $inst setPlacementStatus FIRM
    lappend retiming_ys $port_y
}
set retiming_y0 [expr {[tcl::mathfunc::min {*}$retiming_ys] - $scan_retiming_reach}]
set retiming_y1 [expr {[tcl::mathfunc::max {*}$retiming_ys] + $scan_retiming_reach}]
set region [odb::dbRegion_create $block scan_retiming]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($core_margin_x * [dbu])}] [expr {round($retiming_y0 * [dbu])}] \
    [expr {round(($core_margin_x + $scan_retiming_width) * [dbu])}] [expr {round($retiming_y1 * [dbu])}]
puts [format "scan_retiming: %d flops, region %.2f %.2f %.2f %.2f" [llength $retiming_names] \
    $core_margin_x $retiming_y0 [expr {$core_margin_x + $scan_retiming_width}] $retiming_y1]

# MASTER RESET SYNCHRONIZER
# Its output resets every register of the top and the four lanes' copies.
# Beside the rst_n pin on the west edge, the far end of that tree, at the
# ol_ registers of the north-east, lay 4.5 mm away behind some sixty
# repeaters (10.2 ns of 11.111). It is placed at the middle of the top's
# area instead, and fixed there for global placement only.
set reset_x [expr {$die_width / 2}]
set reset_row [expr {round(((($lane_top + $core_uy) / 2) - $core_margin_y) / $row_height)}]
foreach inst [$block getInsts] {
    if {[string match $reset_sync_pattern [string map {\\ {}} [$inst getName]]]} {
        $inst setLocation [expr {round($reset_x * [dbu])}] \
            [expr {round(($core_margin_y + $reset_row * $row_height) * [dbu])}]
        $inst setPlacementStatus FIRM
        set reset_x [expr {$reset_x + 10}]
    }
}

# LANE INTERFACE BANKS
# Each bank gets a strip over its own lane's north pins, above the rows that
# the clock branches take. Every register is put over its own lane pin, the
# strip's rows taken in turn, and fixed there for global placement. The
# bank's gates, read mux and comparators count in the strip's area and are
# placed freely inside it. Left free,
# placement slides the registers along the strip toward the top logic and
# buffers the lane side for the distance.
for {set k 0} {$k < $lane_count} {incr k} {
    set lane [lindex $lanes $k]
    set registers {}
    set others {}
    set bank_area 0.0
    foreach inst [$block getInsts] {
        if {![string match u_lane_if$k/* [string map {\\ {}} [$inst getName]]]
                || [$inst getName] in $retiming_names} {
            continue
        }
        set master [$inst getMaster]
        set bank_area [expr {$bank_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {![regexp {__(s|e|se)?df[a-z]+_[0-9]+$} [$master getName]]} {
            lappend others $inst
            continue
        }
        # data pins only, since the clock and scan nets reach the lane too
        set pin_x ""
        foreach iterm [$inst getITerms] {
            set data_pin [expr {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "D"}]
            if {!$data_pin || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach pin [[$iterm getNet] getITerms] {
                if {[$pin getInst] eq $lane} {
                    set pin_x [lindex [iterm_center $pin] 0]
                }
            }
        }
        if {$pin_x eq ""} {
            error "[$inst getName] reaches no pin of [$lane getName]"
        }
        lappend registers [list $pin_x $inst]
    }
    set registers [lsort -real -index 0 $registers]
    set x0 [expr {max($lane_x($k), [lindex $registers 0 0] - $pin_edge_margin)}]
    set x1 [expr {min($lane_x($k) + $lane_width, [lindex $registers end 0] + $pin_edge_margin)}]
    set rows [expr {int(ceil($bank_area / ($bank_fill * ($x1 - $x0) * $row_height)))}]
    set y0 [expr {$lane_top + $bank_gap_rows * $row_height}]
    if {$y0 + $rows * $row_height > $lane_top + $bank_band + 0.001} {
        error [format "u_lane_if$k needs %d rows, more than the %.1f um band over its lane holds" $rows $bank_band]
    }
    set region [odb::dbRegion_create $block lane_bank_$k]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($x0 * [dbu])}] [expr {round($y0 * [dbu])}] \
        [expr {round($x1 * [dbu])}] [expr {round(($y0 + $rows * $row_height) * [dbu])}]
    foreach inst $others {
        $region addInst $inst
    }
    set row 0
    foreach entry $registers {
        lassign $entry pin_x inst
        set width [microns [[$inst getMaster] getWidth]]
        set x [expr {min(max($pin_x - $width / 2, $x0), $x1 - $width)}]
        $inst setLocation [expr {round($x * [dbu])}] [expr {round(($y0 + $row * $row_height) * [dbu])}]
        $inst setPlacementStatus FIRM
        set row [expr {($row + 1) % $rows}]
    }
    puts [format "lane_bank_$k: %d registers, %d other cells, %.0f um2, region %.2f %.2f %.2f %.2f" \
        [llength $registers] [llength $others] $bank_area $x0 $y0 $x1 [expr {$y0 + $rows * $row_height}]]
}

save_stage 1_floorplan
exit
