source $::env(SETUP)
source flow/lib/design.tcl

# One corner a session, since a view written with several corners loaded
# takes the slow delays at every corner.
set view $::env(VIEW)
set_thread_count $::env(THREADS)
set corner_libs [dict create $view [dict get $view_libs $view]]
read_libraries
read_db $::env(DB)

# The parent gives its own drivers and margins, so the model is written
# without set_driving_cell and without derates.
set ::clock_tree_built 1
read_sdc [sdc_without_drivers $sdc_file $::env(SDC_COPY)]
set_propagated_clock [all_clocks]
unset_timing_derate
extract_parasitics -ext_model_file [dict get $rc_rules $view] -for_timing
write_timing_model -corner $view -library_name $::env(LIBRARY) $::env(LIB)
exit
