source $::env(SETUP)
source flow/lib/design.tcl

load_stage 2_3_place_detail
set reports $build_dir/reports
file mkdir $reports
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# AREA AND CELLS
report_design_area
report_cell_usage
report_cell_usage -verbose > $reports/cells.rpt

# TIMING
report_checks -path_delay max -corner slow -format slack_only
report_tns -max
report_checks -path_delay min -corner fast -format slack_only
report_tns -min
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} \
    > $reports/setup_slow.rpt
report_checks -path_delay max -corner slow -group_path_count 200 -format end > $reports/setup_ends.rpt
report_checks -path_delay min -corner fast -group_path_count 10 > $reports/hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

# CONGESTION
global_route -allow_congestion -verbose -congestion_report_file $reports/congestion.rpt
exit
