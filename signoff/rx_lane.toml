include = "signoff/rx_lane.limits.toml"
design = "designs/rx_lane.json"

[files]
synth = "build/rx_lane/synth/rx_lane.v"
def = "build/rx_lane/final.def"
gds = "build/rx_lane/final.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/rx_lane/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# The line-buffer macro is not in the 16-class partition, but the top's bench
# that tests the partition where it stands instantiates it, and the statistics
# wrapper names it for the eight-class partition, so the design's macros list
# it too.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

# The partition's own eye-scan and readout ports, which the top's bench sees
# only through the register file.
[[extra_bench]]
top = "rx_lane_tb"
files = ["tb/nrx_model_pkg.sv", "tb/rx_lane_tb.sv"]
plusargs = ["+seed=1"]

# A lane's sweep class counter without its reset
[[fault]]
patch = "tests/faults/stats_sweep_class_reset.patch"
fails = "bench:run/test=reset_master"

[[mode]]
name = "func"
sdc = ["constraints/rx_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rx_lane.shift.sdc"]

# BUDGET SET V3
[[timing.port]]
name = "fe_*"
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 7.5]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 2.778]
output_ns = [0.0, 2.778]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow"

[[timing.macro_pin]]
name = ["u_stats/u_ram/g_macro.u_ram/addr0*", "u_stats/u_ram/g_macro.u_ram/addr1*", "u_stats/u_ram/g_macro.u_ram/wmask0*"]
reason = "the macro's view sets 0.04 ns on its address and mask pins, which no kit cell meets; the SDC's 0.75 ns limit holds them"

# The 90 MHz grade, and release 1.2's cell area plus 10% for its sizing
# (132,700 um2), plus 3% of release 2.0's 122,640 um2 for the spares of
# release 2.1. The spare check holds the cells without the spares to
# 132,700 um2.
[[goal]]
figure = "period_ns"
max = 11.111

[[goal]]
figure = "cell_area_um2"
max = 136300
