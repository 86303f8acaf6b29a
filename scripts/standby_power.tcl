# DESIGN
foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
read_db $::env(POWER_DB)
read_sdc $::env(POWER_SDC)

# Generated clocks are deleted, so that the AXI branch counts as a gated branch of clk and
# takes its activity from the dump. Power analysis ignores the dump on a generated clock's
# network and gives it the rate propagated through the gate, 1.5 times that of axi_clk.
foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
        delete_generated_clock $clock
    }
}

# PARASITICS
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement

# POWER BY RUN AND INSTANCE
# design_power gives internal, switching, leakage and total power for the whole design and
# then for the sequential, combinational, clock, macro and pad groups. Standard-cell power is
# the total of the first three groups, so memories and partitions are left out.
set results [open $::env(POWER_RESULTS) w]
foreach {run dump} $::env(POWER_DUMPS) {
    foreach scope $::env(POWER_SCOPES) {
        read_vcd -scope $scope $dump
        report_activity_annotation
        puts "$run $scope"
        report_power

        set groups [sta::design_power [sta::cmd_scene]]
        set cell_power [expr {[lindex $groups 7] + [lindex $groups 11] + [lindex $groups 15]}]
        puts $results [format "%s %s %.4f" $run $scope [expr {$cell_power * 1e3}]]
    }
}
close $results
