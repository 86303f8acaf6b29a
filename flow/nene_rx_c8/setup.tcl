source flow/nene_rx/setup.tcl

set design nene_rx_c8
set build_dir build/nene_rx_c8

# VIEWS
set lane_master rx_lane_c8
set lane_dir build/rx_lane_c8
set macro_lefs [list $build_dir/lef/$linebuf_macro.lef $build_dir/lef/$lane_master.lef] ;# with gate areas
set macro_lib $build_dir/lib/${linebuf_macro}_TT_1p8V_25C.lib
set view_libs [dict create \
    slow [list $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib $macro_lib \
        $lane_dir/${lane_master}_slow.lib] \
    typical [list $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib $macro_lib \
        $lane_dir/${lane_master}_typical.lib] \
    fast [list $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib $macro_lib \
        $lane_dir/${lane_master}_fast.lib]]
set corner_libs [dict filter $view_libs key slow fast]

# FLOORPLAN
set core_rows 446               ;# 7 strip rows, the partition's 200 and nene_rx's 239 above them
set target_aspect 3.716         ;# set by the partition row and the rows, not a goal of its own

# SPARE CELLS
# The band from the plan's estimate, the goals from the first routed layout:
# its cell area plus 5%, and that less the band's top.
set spare_area_base 146000      ;# estimated cell area, um2
set spare_area_band {2190 4380}  ;# 1.5% to 3% of it
set spare_total_goal 146700     ;# spares included
set spare_area_goal 142320      ;# spares aside

# CLOCK TREE
# The smaller buffers left this top's trees later than its partitions, so the
# branches of the H took a delay cell, and the hold repair that followed on
# the fe_ inputs cost them 0.62 ns of their 6.0 ns budget. With clkbuf_16
# alone the trees need no branch delay and the inputs take 5.898 ns.
set clock_buffers {sky130_fd_sc_hd__clkbuf_16}
