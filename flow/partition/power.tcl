# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core_grid -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core_grid -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $met4_width -pitch $met4_pitch \
    -offset [expr {$met4_pitch / 2}]
add_pdn_stripe -grid core_grid -layer met5 -width $met5_width -pitch $met5_pitch \
    -offset [expr {$met5_pitch / 2}] -extend_to_boundary
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# STATISTICS MACRO RING
# Its ring lies on met3 and met4 inside the outline, so the met5 straps that
# cross the macro drop onto the met4 bars.
define_pdn_grid -name stats_ram_grid -voltage_domains CORE -macro -cells $stats_macro \
    -grid_over_boundary
add_pdn_connect -grid stats_ram_grid -layers {met4 met5}

pdngen
