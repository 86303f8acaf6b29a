source flow/rx_lane/setup.tcl

set design rx_lane_c8
set build_dir build/rx_lane_c8

# VIEWS
set stats_macro sky130_sram_1kbyte_1rw1r_32x256_8
set macro_lefs [list $build_dir/lef/$stats_macro.lef]   ;# copy with gate areas on the inputs
set macro_lib $build_dir/lib/${stats_macro}_TT_1p8V_25C.lib
set view_libs [dict create \
    slow [list $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib $macro_lib] \
    typical [list $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib $macro_lib] \
    fast [list $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib $macro_lib]]
set corner_libs [dict filter $view_libs key slow fast]

# FLOORPLAN
set core_sites 2394             ;# 1,101.24 x 538.56 um at 50.8% final use
set core_rows 198               ;# die on the top's strap pitches, see the plan
set target_aspect 2.045         ;# set by those pitches, 2.03:1 at the die

# MACRO
set keepout_masters [list $stats_macro]

# SPARE CELLS
# The band from the plan's estimate, the goals from the first routed layout:
# its cell area plus 5%, and that less the band's top.
set spare_area_base 105000      ;# estimated cell area, um2
set spare_area_band {1575 3150}  ;# 1.5% to 3% of it
set spare_total_goal 109000     ;# spares included
set spare_area_goal 105850      ;# spares aside
