source $::env(SETUP)
source flow/lib/design.tcl

set view $::env(VIEW)
set_thread_count $::env(THREADS)
if {$view eq "lef"} {
    read_db $build_dir/final.odb
    write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
    exit
}

# TIMING VIEW
# The parent gives its own drivers, and its own margins, so the view is
# written without set_driving_cell and without derates.
set corner_libs [dict create $view [dict get $view_libs $view]]
read_libraries
read_db $build_dir/final.odb
file mkdir $build_dir/views
set ::clock_tree_built 1
read_sdc [sdc_without_drivers $sdc_file $build_dir/views/$design.sdc]
set_propagated_clock [all_clocks]
unset_timing_derate
extract_parasitics -ext_model_file [dict get $rc_rules $view] -for_timing
write_timing_model -corner $view -library_name ${design}_$view $build_dir/${design}_$view.lib
exit
