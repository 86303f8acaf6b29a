source $::env(SETUP)
source flow/lib/design.tcl
source flow/lib/pins.tcl
source flow/lib/scan.tcl

load_netlist

# OUTLINE
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set core_ux [expr {$core_margin_x + $core_width}]
set core_uy [expr {$core_margin_y + $core_height}]
set die_width [expr {$core_ux + $core_margin_x}]
set die_height [expr {$core_uy + $core_margin_y}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y $core_ux $core_uy]
source $platform_dir/make_tracks.tcl

# STATISTICS MACRO
# The east channel equals the halo, so no row piece is left beside the macro.
# To the north a band of rows above the halo takes the read data registers.
set stats_ram [lindex [insts_of_master $stats_macro] 0]
set macro_width [microns [[$stats_ram getMaster] getWidth]]
set macro_height [microns [[$stats_ram getMaster] getHeight]]
set macro_x [expr {$core_ux - $macro_halo - $macro_width}]
set macro_x [expr {$core_margin_x + $site_width * floor(($macro_x - $core_margin_x) / $site_width)}]
set macro_top [expr {$core_uy - $macro_halo - $north_band_rows * $row_height - $macro_row_offset}]
set macro_top [expr {$macro_row_grid * floor($macro_top / $macro_row_grid) + $macro_row_offset}]
set macro_y [expr {$macro_top - $macro_height}]
place_macro -macro_name [$stats_ram getName] -location [list $macro_x $macro_y] -orientation R0 -exact
$stats_ram setPlacementStatus FIRM
set_halo $stats_ram $macro_halo

# SOUTH PINS
set south_ports {}
foreach data [bus_ports fe_data] error [bus_ports fe_err] {
    lappend south_ports $data $error
}
foreach bus {fe_dfe_tap fe_slicer_ref fe_ctle fe_pi_code} {
    lappend south_ports {*}[bus_ports $bus]
}
spread_pins $south_ports south $pin_edge_margin [expr {$die_width - $pin_edge_margin}] $pin_layer

# NORTH PINS
# Readout data leaves straight above the macro's dout1 pins.
set middle [expr {$die_width / 2}]
pin_on_edge clk north $middle $pin_layer
spread_pins [prefix_ports $north_west_prefixes] north $pin_edge_margin [expr {$middle - 2}] $pin_layer
foreach port [bus_ports es_rd_data] {
    lassign [iterm_center [$stats_ram findITerm dout1\[[bit_index $port]\]]] x y
    pin_on_edge $port north $x $pin_layer
}
lassign [iterm_center [$stats_ram findITerm dout1\[0\]]] readout_west
lassign [iterm_center [$stats_ram findITerm dout1\[31\]]] readout_east
spread_pins [prefix_ports $north_east_prefixes] north [expr {$middle + 2}] [expr {$readout_west - 2}] \
    $pin_layer
spread_pins $north_tail_ports north [expr {$readout_east + 2}] [expr {$readout_east + 20}] $pin_layer
if {[llength [unplaced_ports]]} {
    error "ports without a place: [unplaced_ports]"
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -row_min_width $short_row

# POWER GRID
source flow/partition/power.tcl

# SCAN FLOPS
scan_swap_flops
global_connect

# READOUT REGISTERS
hold_readout_registers $stats_ram $macro_halo $pin_edge_margin readout_registers

save_stage 1_floorplan
exit
