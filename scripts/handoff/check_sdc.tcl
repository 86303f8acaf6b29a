# A session as chip integration would start it: the packaged netlist, views,
# parasitics and constraints, and nothing else.
foreach lef $::env(LEFS) {
    read_lef $lef
}
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SPEF)
read_sdc $::env(SDC)

# Timed as sign-off times, on chip variation with the recovery, removal and
# clock gating checks, so that the worst slacks can be compared with its own.
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3
puts "worst slack: setup [format %.6f [sta::worst_slack -max]] hold [format %.6f [sta::worst_slack -min]] ns"
exit
