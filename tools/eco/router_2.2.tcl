# Detailed route in which the given nets are routed first and give way last,
# so that a repair of violations around them moves other wires
proc detailed_route_around {nets args} {
    detailed_route -first_nets $nets {*}$args
}
