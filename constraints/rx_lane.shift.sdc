# CLOCK
create_clock -name clk -period 40.0 [get_ports clk]

# The trunk at the top reaches the partition pin 2.3 ns after the source.
set_clock_latency -source 2.3 [get_clocks clk]

set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Scan shift: test_mode holds the root gate open and scan_en selects the chain inputs.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The statistics macro has a typical view only, so its own delays get twice the margin. The
# pattern takes the macro of either class count.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*_1rw1r_32x*_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*_1rw1r_32x*_8]

# SLEW
# The memory views ask for 0.04 ns on address and mask pins, which no cell of the kit can drive.
# The layout reads a copy of the views without that limit, so those pins fall under this one,
# half of the 1.5 ns that the standard cells allow.
set_max_transition 0.75 [current_design]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs -no_clocks]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [get_ports clk]
set_load 0.010 [all_outputs]

# PORT DELAYS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every port
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay {*}$outside -max 16.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 16.0 $outputs
set_output_delay {*}$outside -min 0.0 $outputs
