source $::env(SETUP)
source flow/lib/design.tcl

load_clocked_stage final
set reports $build_dir/reports
set parasitics $build_dir/parasitics
file mkdir $reports $parasitics

# ANTENNAS AND ROUTES
# Checked ahead of extraction, which drops the router's patches.
check_antennas -report_file $reports/final_antenna.rpt
detailed_route -check_only -output_drc $reports/final_drc.rpt

# PARASITICS
# One extraction for each corner, with the kit's rules for its RC, read back
# into that corner alone.
foreach corner [dict keys $corner_libs] {
    extract_parasitics -ext_model_file [dict get $rc_rules $corner]
    write_spef $parasitics/$corner.spef
}
foreach corner [dict keys $corner_libs] {
    read_spef -corner $corner $parasitics/$corner.spef
}

# AREA AND CELLS
report_design_area
report_cell_usage -verbose > $reports/final_cells.rpt

# TIMING
report_slack
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} \
    > $reports/final_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -fields {slew cap fanout} \
    > $reports/final_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_clock_tree $reports/final_clock.rpt
exit
