foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(LANE_DESIGN)

# TRUNK OF THE LANE TREE
# The buffers that every sink's clock passes, from the clk pin through the
# root gate to the first branch.
set trunk {}
set net [get_nets -of_objects [get_ports clk]]
while {1} {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] != 1} {
        break
    }
    set cell [get_property [lindex $loads 0] instance]
    if {[get_property $cell is_buffer]} {
        lappend trunk $cell
    } elseif {![get_property $cell is_clock_gate]} {
        break
    }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
}
if {[llength $trunk] == 0} {
    error "no buffer on the trunk behind the clk pin"
}

# DELAY CELLS IN A COPY
# Only the masters change, and the delay cell has the buffer's pins A and X,
# so the partition's parasitics still fit the copy.
set delay_cell sky130_fd_sc_hd__dlygate4sd3_1
set channel [open $::env(NETLIST)]
set text [read $channel]
close $channel
foreach cell $trunk {
    set name [get_full_name $cell]
    regsub -all {[][\\.*+?(){}|^$]} $name {\\&} quoted
    set pattern "^(\\s*)[get_property $cell ref_name] ($quoted) \\("
    if {[regsub -line $pattern $text "\\1$delay_cell \\2 (" text] != 1} {
        error "$name is not declared once in $::env(NETLIST)"
    }
    puts "delayed $name, [get_property $cell ref_name] replaced by $delay_cell"
}
set channel [open $::env(BAD_NETLIST) w]
puts -nonewline $channel $text
close $channel
exit
