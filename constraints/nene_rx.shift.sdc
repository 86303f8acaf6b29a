# CLOCKS
create_clock -name clk -period 40.0 [get_ports clk]

# test_mode holds the root gate open, so in shift axi_clk follows clk edge for edge.
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 1 \
    [get_pins u_ctrl/u_clk_rst/u_axi_gate/u_cell/GCLK]

# axi_clk leaves on the west edge as the clock of the outside AXI master.
create_generated_clock -name s_axi_aclk -master_clock axi_clk -divide_by 1 \
    -source [get_pins u_ctrl/u_clk_rst/u_axi_gate/u_cell/GCLK] [get_ports s_axi_aclk]

set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Scan shift: test_mode opens every clock gate and scan_en selects the chain inputs.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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

# PORT DELAYS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every port, the AXI ones too, counts from the mean arrival of clk in shift
set inputs [all_inputs -no_clocks]
set outputs [get_ports -filter "direction == output && name != s_axi_aclk" *]
set_input_delay {*}$outside -max 16.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 16.0 $outputs
set_output_delay {*}$outside -min 0.0 $outputs
