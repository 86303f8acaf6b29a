set block $env(SYNTH_BLOCK)
set out_dir $env(SYNTH_OUT)

# LIBRARIES
# The slow standard-cell view comes first, since the first Liberty sets the units.
foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}
read_lef -tech $env(SYNTH_TECH_LEF)
foreach lef $env(SYNTH_LEFS) {
    read_lef -library $lef
}

# CELLS KEPT OUT OF LOGIC
# Probe cells have no routable pins
set barred {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_*}

# Low-power cells need a second supply
lappend barred sky130_fd_sc_hd__lpflow_*

# Delay cells are for hold repair
lappend barred sky130_fd_sc_hd__dlygate4sd* sky130_fd_sc_hd__dlymetal6s* sky130_fd_sc_hd__clkdlybuf4s*

# Clock cells are for the tree
lappend barred sky130_fd_sc_hd__clkbuf_* sky130_fd_sc_hd__clkinv_* sky130_fd_sc_hd__clkinvlp_*

# Decaps, diodes and spares are not logic
lappend barred sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__diode_* sky130_fd_sc_hd__macro_sparecell

set_dont_use $barred

# SETTINGS
set_thread_count $env(THREADS)
set_flatten_separator /
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
set blackboxes {}
foreach module $env(SYNTH_BLACKBOXES) {
    lappend blackboxes -blackbox $module
}
set includes {}
foreach dir $env(SYNTH_INCLUDES) {
    lappend includes -include $dir
}
read_rtl -top $block {*}$blackboxes {*}$includes $env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# The wrappers in rtl/lib name their kit cell u_cell. Clock gates and the forwarded-clock
# buffer stay as placed, since one held open by a constant enable would otherwise go.
set_dont_touch [get_cells -hierarchical *u_cell]

# SYNTHESIS
synthesize -stages $out_dir/stages

# REPORTS
report_results > $out_dir/report.txt
report_cell_usage >> $out_dir/report.txt
report_checks -path_count 10 -format end > $out_dir/timing.txt
report_checks -path_count 1 >> $out_dir/timing.txt
report_estimate > $out_dir/estimate.txt

write_netlist $out_dir/$block.v
