# CLOCK
source constraints/grade.tcl
create_clock -name clk -period $clk_period [get_ports clk]

# The trunk at the top reaches the partition pin 2.3 ns after the source.
set_clock_latency -source 2.3 [get_clocks clk]

set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Scan is off in normal operation, so the scan muxes select functional data.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# South edge, front end
set fe_inputs [get_ports {fe_data[*] fe_err[*]}]
set fe_outputs [get_ports {fe_dfe_tap[*] fe_slicer_ref[*] fe_ctle[*] fe_pi_code[*]}]
set_input_delay {*}$outside -max 6.0 $fe_inputs
set_input_delay {*}$outside -min 0.0 $fe_inputs
set_output_delay {*}$outside -max 6.0 $fe_outputs
set_output_delay {*}$outside -min 0.0 $fe_outputs

# North edge, lane interface registers at the top
# Set c8-v1, from set v3: each bank stays over its own lane's pins, so the hop is the same.
set north_inputs [get_ports -filter "direction == input && name !~ fe_* && name !~ scan_in* && name != clk" *]
set north_outputs [get_ports -filter "direction == output && name !~ fe_* && name !~ scan_out*" *]
set_input_delay {*}$outside -max 2.778 $north_inputs
set_input_delay {*}$outside -min 0.0 $north_inputs
set_output_delay {*}$outside -max 2.778 $north_outputs
set_output_delay {*}$outside -min 0.0 $north_outputs

# Scan ports, each met by a retiming flop of the top beside its west-edge port
# Set c8-v1 keeps set v3's 7.5 ns, since the derivative's die is narrower.
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$outside -max 7.5 $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max 7.5 $scan_outputs
set_output_delay {*}$outside -min 0.0 $scan_outputs
