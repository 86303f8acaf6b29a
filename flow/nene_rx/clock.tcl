source flow/nene_rx/setup.tcl
source flow/lib/design.tcl

load_stage 2_3_place_detail
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding -right $conb_padding

# CLOCK TREE
# The partitions' views carry their own insertion delay, which the tree
# builder balances against the top's registers and line-buffer macros.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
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

save_stage 3_clock
exit
