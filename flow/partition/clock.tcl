source $::env(SETUP)
source flow/lib/design.tcl
source flow/lib/spares.tcl

load_stage 2_3_place_detail
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding -right $conb_padding

# CLOCK TREE
# One tree from the clk pin at the middle of the north edge, through the root
# gate, to every register and both clock pins of the statistics macro.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew
hold_spare_flops
estimate_parasitics -placement
detailed_placement

# PORT BUDGETS FROM THE TREE
# The port delays count from the registers' mean clock arrival, which the
# constraints can only find once the tree exists, so they are read again.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# TIMING REPAIR
# Hold is repaired with scan_en free, so the shift paths between neighbours
# on a chain get their delay too.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# TREE REPORT
file mkdir $build_dir/reports
estimate_parasitics -placement
report_clock_tree $build_dir/reports/clock.rpt

save_stage 3_clock
exit
