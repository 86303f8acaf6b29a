# Layer range and longest length of single nets, in the router's own net rule.
# The flow reaches it through ROUTER_HOOKS, since OpenROAD has no command for
# a layer range per net.
proc route_on_layers {nets layers {max_length 0}} {
    set_net_routing -layers $layers -max_length $max_length $nets
}

# Extraction rules of one corner, from which the router's estimates of wire
# parasitics are taken
proc use_extraction_rules {file} {
    set_extraction_rules_file $file
}

# Hold repair that pads only the ends under the margin, to just past it. By
# default the repair also keeps slack in hand at ends that meet the margin.
proc repair_hold_missed {margin beyond} {
    repair_timing -hold -hold_margin $margin -hold_missed_only -hold_beyond $beyond
}
