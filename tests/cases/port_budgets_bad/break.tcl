foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP_DESIGN)

set lane_index 3
set lane u_lane$lane_index
set fe_widths {fe_dfe_tap 30 fe_slicer_ref 6 fe_ctle 4 fe_pi_code 7}
set scan_pin scan_in\[0\]
set delay_cell sky130_fd_sc_hd__dlygate4sd3_1

# A net or instance name as the netlist spells it
proc netlist_name {name} {
    if {[string first \\ $name] < 0 && [string first / $name] < 0} {
        return $name
    }
    return "\\[string map {\\ {}} $name] "
}

proc quoted {text} {
    regsub -all {[][\\.*+?(){}|^$]} $text {\\&} text
    return $text
}

proc driver_of {net} {
    return [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
}

proc passes {pin} {
    set cell [get_property $pin instance]
    return [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
}

set channel [open $::env(NETLIST)]
set text [read $channel]
close $channel

# DELAY ON THE LANE'S FE_ OUTPUTS
# Each port buffer becomes a delay cell, which has the same pins A and X, so
# the parasitics still fit the copy.
set delayed 0
foreach {port width} $fe_widths {
    for {set bit [expr {$lane_index * $width}]} {$bit < ($lane_index + 1) * $width} {incr bit} {
        set buffer [get_property [driver_of [get_nets -of_objects [get_ports $port\[$bit\]]]] instance]
        if {![get_property $buffer is_buffer]} {
            error "$port\[$bit\] is not driven by a buffer"
        }
        set name [netlist_name [get_full_name $buffer]]
        set pattern "^(\\s*)[get_property $buffer ref_name] ([quoted $name]) \\("
        if {[regsub -line $pattern $text "\\1$delay_cell \\2 (" text] != 1} {
            error "$name is not declared once in $::env(NETLIST)"
        }
        incr delayed
    }
}
puts "delayed the $delayed fe_ outputs of $lane, their port buffers now $delay_cell"

# SCAN INPUT PAST ITS RETIMING FLOP
# The lane pin moves from the flop's output, which reaches it through buffers
# and inverter pairs, to the net that feeds the flop.
set lane_net [get_nets -of_objects [get_pins $lane/$scan_pin]]
set driver [driver_of $lane_net]
while {[passes $driver]} {
    set input [get_pins -of_objects [get_property $driver instance] -filter "direction == input"]
    set driver [driver_of [get_nets -of_objects $input]]
}
set flop [get_property $driver instance]
set data ""
foreach pin [get_pins -of_objects $flop -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] eq "D"} {
        set data [get_nets -of_objects $pin]
    }
}
if {$data eq ""} {
    error "$lane/$scan_pin is not driven by a flop"
}
set start [string first "$::env(LANE_DESIGN) $lane (" $text]
set end [string first ");" $text $start]
if {$start < 0 || $end < 0} {
    error "no instance $lane in $::env(NETLIST)"
}
set block [string range $text $start $end]
set old [netlist_name [get_full_name $lane_net]]
set new [netlist_name [get_full_name $data]]
set pattern "(\\.scan_in\\(\\{\[^\}\]*\[\\s,\\{\])[quoted [string trimright $old]](\\s*\\}\\))"
if {[regsub $pattern $block "\\1[string map {\\ \\\\ & \\&} $new]\\2" block] != 1} {
    error "bit 0 of $lane's scan_in is not on $old"
}
set text [string replace $text $start $end $block]
puts "bypassed [get_full_name $flop], $lane/$scan_pin now on [get_full_name $data]"

set channel [open $::env(BAD_NETLIST) w]
puts -nonewline $channel $text
close $channel
exit
