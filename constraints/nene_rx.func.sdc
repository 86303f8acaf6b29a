# CLOCKS
source constraints/grade.tcl
create_clock -name clk -period $clk_period [get_ports clk]

# The root gate passes every second clk pulse. The clock is declared at the gate output
# so that the tree balances it with the other gated branches of clk.
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} \
    [get_pins u_ctrl/u_clk_rst/u_axi_gate/u_cell/GCLK]

# axi_clk leaves on the west edge as the clock of the outside AXI master.
create_generated_clock -name s_axi_aclk -master_clock axi_clk -divide_by 1 \
    -source [get_pins u_ctrl/u_clk_rst/u_axi_gate/u_cell/GCLK] [get_ports s_axi_aclk]

set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Scan is off in normal operation, so the scan muxes select functional data.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The line-buffer macros have a typical view only, so their own delays get twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# SLEW
# The memory views ask for 0.04 ns on address and mask pins, which no cell of the kit can drive.
# The layout reads a copy of the views without that limit, so those pins fall under this one,
# half of the 1.5 ns that the standard cells allow.
set_max_transition 0.75 [current_design]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs -no_clocks]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [get_ports clk]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {ol_data[*] ol_valid ol_sol}]

# AXI4-LITE PORTS
# The outside master runs on s_axi_aclk, so these ports count from that clock at its pin.
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output && name != s_axi_aclk" s_axi_*]
set_input_delay -clock s_axi_aclk -max 12.0 $axi_inputs
set_input_delay -clock s_axi_aclk -min 0.0 $axi_inputs
set_output_delay -clock s_axi_aclk -max 12.0 $axi_outputs
set_output_delay -clock s_axi_aclk -min 0.0 $axi_outputs

# PORTS ON CLK, FROM THE MEAN REGISTER ARRIVAL
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Front end, south edge
set fe_inputs [get_ports {fe_data[*] fe_err[*]}]
set fe_outputs [get_ports {fe_dfe_tap[*] fe_slicer_ref[*] fe_ctle[*] fe_pi_code[*]}]
set_input_delay {*}$outside -max 5.3 $fe_inputs
set_input_delay {*}$outside -min 0.0 $fe_inputs
set_output_delay {*}$outside -max 5.3 $fe_outputs
set_output_delay {*}$outside -min 0.0 $fe_outputs

# Output latches, north edge
set ol_outputs [get_ports {ol_data[*] ol_valid ol_sol}]
set_output_delay {*}$outside -max 7.3 $ol_outputs
set_output_delay {*}$outside -min 0.0 $ol_outputs

# Reset, interrupt and test ports, west edge
set misc_inputs [get_ports {rst_n test_mode scan_en scan_in[*]}]
set misc_outputs [get_ports {irq scan_out[*]}]
set_input_delay {*}$outside -max 6.667 $misc_inputs
set_input_delay {*}$outside -min 0.0 $misc_inputs
set_output_delay {*}$outside -max 6.667 $misc_outputs
set_output_delay {*}$outside -min 0.0 $misc_outputs
