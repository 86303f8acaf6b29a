# Values of a level's setup for make, one a line. The setup reads the stage's
# netlist, constraints and kit folders from the environment, which a query can
# do without.
foreach name {NETLIST SDC FLOW_HOME PDK_ROOT} {
    if {![info exists ::env($name)]} {
        set ::env($name) ""
    }
}
source [lindex $argv 0]
foreach name [lrange $argv 1 end] {
    puts [set $name]
}
