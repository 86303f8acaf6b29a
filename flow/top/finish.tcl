source $::env(SETUP)
source flow/lib/design.tcl

load_stage 4_2_detail_route

# FILL
filler_placement $fill_cells
global_connect
check_placement

save_stage final
exit
