# Extraction rules of one corner, from which the router's estimates are taken
proc use_extraction_rules {file} {
    set_extraction_rules_file $file
}

# Repair of a routed layout on its extracted parasitics. Each round is routed
# and extracted again, and a round that loses is undone.
proc repair_routed_layout {setup_margin hold_margin rounds} {
    repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin
}
