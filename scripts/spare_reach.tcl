# Delay that a detour through a spare gate adds to a register path at the
# slow corner, against the detour's one-way length. Each detour is a row of
# its own: a launching register, an existing x1 gate, a wire of the given
# length to the spare, the spare, and a wire of the same length back to the
# capturing register. The wires are estimated from the slow extraction rules,
# as in placement.
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set out_dir $::env(OUT_DIR)
set lengths {0 50 100 125 150 175 200 225 250 275 300 350 400}
set spares {nand2_2 A nor2_2 A inv_2 A xor2_2 A mux2_2 A0 buf_4 A sdfrtp_2 D}
set prefix sky130_fd_sc_hd__

# NETLIST
file mkdir $out_dir
set verilog [open $out_dir/detours.v w]
puts $verilog "module detours (input clk, input rst_n);"
puts $verilog "  wire zero, one;"
puts $verilog "  ${prefix}conb_1 tie (.LO(zero), .HI(one));"
set rows {}
puts $verilog "  wire direct_q, direct_go, direct_end;"
puts $verilog "  ${prefix}sdfrtp_1 direct_launch (.CLK(clk), .D(direct_end), .SCD(zero), .SCE(zero), .RESET_B(rst_n), .Q(direct_q));"
puts $verilog "  ${prefix}nand2_1 direct_gate (.A(direct_q), .B(rst_n), .Y(direct_go));"
puts $verilog "  ${prefix}sdfrtp_1 direct_capture (.CLK(clk), .D(direct_go), .SCD(zero), .SCE(zero), .RESET_B(rst_n), .Q(direct_end));"
foreach {spare pin} $spares {
    foreach length $lengths {
        set name ${spare}_$length
        lappend rows [list $name $spare $pin $length]
        puts $verilog "  wire ${name}_q, ${name}_go, ${name}_back, ${name}_end;"
        puts $verilog "  ${prefix}sdfrtp_1 ${name}_launch (.CLK(clk), .D(${name}_end), .SCD(zero), .SCE(zero), .RESET_B(rst_n), .Q(${name}_q));"
        puts $verilog "  ${prefix}nand2_1 ${name}_gate (.A(${name}_q), .B(rst_n), .Y(${name}_go));"
        switch $spare {
            mux2_2 {set pins ".A0(${name}_go), .A1(zero), .S(zero), .X(${name}_back)"}
            buf_4 {set pins ".A(${name}_go), .X(${name}_back)"}
            inv_2 {set pins ".A(${name}_go), .Y(${name}_back)"}
            sdfrtp_2 {set pins ".CLK(clk), .D(${name}_go), .SCD(zero), .SCE(zero), .RESET_B(rst_n), .Q(${name}_back)"}
            nand2_2 {set pins ".A(${name}_go), .B(one), .Y(${name}_back)"}
            xor2_2 {set pins ".A(${name}_go), .B(zero), .X(${name}_back)"}
            default {set pins ".A(${name}_go), .B(zero), .Y(${name}_back)"}
        }
        puts $verilog "  $prefix$spare ${name}_spare ($pins);"
        puts $verilog "  ${prefix}sdfrtp_1 ${name}_capture (.CLK(clk), .D(${name}_back), .SCD(zero), .SCE(zero), .RESET_B(rst_n), .Q(${name}_end));"
    }
}
puts $verilog "endmodule"
close $verilog

read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
read_liberty $cell_lib
read_verilog $out_dir/detours.v
link_design detours

# PLACEMENT
# The launch, the existing gate and the capture stand together at the west
# end of the row and the spare at the given distance east of them. The row
# pitch keeps the rows' wires apart.
set row_pitch [expr {10 * 2.72}]
set width [expr {[lindex $lengths end] + 100}]
set height [expr {([llength $rows] + 2) * $row_pitch}]
initialize_floorplan -site unithd -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height]
source $platform_dir/make_tracks.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set y $row_pitch
foreach row $rows {
    lassign $row name spare pin length
    set x 10.0
    foreach part {launch gate capture} {
        set inst [$block findInst ${name}_$part]
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus PLACED
        set x [expr {$x + 15.0}]
    }
    set inst [$block findInst ${name}_spare]
    $inst setLocation [expr {round((25.0 + $length) * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set y [expr {$y + $row_pitch}]
}
set x 10.0
foreach part {launch gate capture} {
    set inst [$block findInst direct_$part]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set x [expr {$x + 15.0}]
}
[$block findInst tie] setLocation 0 0
[$block findInst tie] setPlacementStatus PLACED

create_clock -name clk -period 11.111 [get_ports clk]
set_input_delay 0 -clock clk [get_ports rst_n]
source $platform_dir/setRC.tcl
set_routing_layers -signal met1-met4
source $::env(ROUTER_HOOKS)
use_extraction_rules $rules
estimate_parasitics -placement

# REPORT
# For each kind, the delay that the detour adds, the spare's own delay
# included, against the same register path with no spare, and the larger
# slew of the spare's input and the wire end that it drives. The spare
# register ends the path, so its delay is the larger of the path into it and
# the path out of it, each against the path with no spare.
proc added {pin} {
    return [expr {[get_property [get_pins direct_capture/D] slack_max] - [get_property [get_pins $pin] slack_max]}]
}
proc slew {pin} {
    return [get_property [get_pins $pin] slew_max]
}
set report [open $out_dir/reach.txt w]
puts $report "# written by scripts/spare_reach.tcl: added delay and worst slew in ns at ss, against one-way length"
puts $report [format "%-10s %s" length_um [join [lmap {spare pin} $spares {format "%17s" $spare}] ""]]
foreach length $lengths {
    set line [format "%-10s" $length]
    foreach {spare pin} $spares {
        set name ${spare}_$length
        if {$spare eq "sdfrtp_2"} {
            set delay [expr {max([added ${name}_spare/D], [added ${name}_capture/D])}]
        } else {
            set delay [added ${name}_capture/D]
        }
        set worst_slew [expr {max([slew ${name}_spare/$pin], [slew ${name}_capture/D])}]
        append line [format "    %6.3f %6.3f" $delay $worst_slew]
    }
    puts $report $line
}
close $report
puts [exec cat $out_dir/reach.txt]
