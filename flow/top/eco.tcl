source $::env(SETUP)
source flow/lib/design.tcl

load_stage $::env(ECO_FROM)
set_routing_layers -signal $signal_layers -clock $clock_layers

# EDITS
source $::env(ECO_EDITS)

# LEGALIZATION
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding -right $conb_padding
detailed_placement
check_placement

save_stage eco
exit
