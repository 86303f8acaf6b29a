# Extraction rules of one corner, from which the router's estimates are taken
proc use_extraction_rules {file} {
    set_extraction_rules_file $file
}

# Repair of a routed layout on its extracted parasitics. Each round is routed
# and extracted again, with the given nets routed first, and a round that
# loses is undone. Slew and capacitance are repaired to the given share (in
# percent) under their limits.
proc repair_routed_layout {setup_margin hold_margin rounds first_nets {slew_margin 0}} {
    repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
        -route_args [list -first_nets $first_nets] -design_args [list -slew_margin $slew_margin]
}

# Detailed route in which the given nets are routed first and give way last,
# so that a repair of violations around them moves other wires
proc detailed_route_around {nets args} {
    detailed_route -first_nets $nets {*}$args
}
