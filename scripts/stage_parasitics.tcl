foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(DB)
source $::env(RC)
write_verilog $::env(NETLIST)

# Until sign-off has extracted a block, flat timing and the clock checks take
# its parasitics from a saved stage. A routed stage is estimated from its
# global routes, since the placement estimate leaves out some short nets that
# repair added after routing.
if {[design_is_routed]} {
    estimate_parasitics -global_routing -spef_file $::env(SPEF)
} else {
    estimate_parasitics -placement -spef_file $::env(SPEF)
}
exit
