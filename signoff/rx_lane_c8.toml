include = "signoff/rx_lane_c8.limits.toml"
design = "designs/rx_lane_c8.json"

[files]
synth = "build/rx_lane_c8/synth/rx_lane_c8.v"
def = "build/rx_lane_c8/final.def"
gds = "build/rx_lane_c8/final.gds"

# The statistics macro of this partition is the line buffers' macro, so the
# top's bench that tests the partition where it stands needs only this one.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/rx_lane_c8/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# The statistics wrapper names both macros in its generate block, so the
# coverage and mutant builds, which elaborate every branch, need the other
# one's model too.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

# The partition's own eye-scan and readout ports, which the top's bench sees
# only through the register file.
[[extra_bench]]
top = "rx_lane_tb"
files = ["tb/nrx_model_pkg.sv", "tb/rx_lane_tb.sv"]
defines = ["NENE_RX_CLASSES=8"]
plusargs = ["+seed=1"]

# A lane's sweep class counter without its reset
[[fault]]
patch = "tests/faults/stats_sweep_class_reset.patch"
fails = "bench:run/test=reset_master"

[[mode]]
name = "func"
sdc = ["constraints/rx_lane_c8.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rx_lane.shift.sdc"]

# BUDGET SET C8-V1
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

[[goal]]
figure = "period_ns"
max = 11.111

# The outline fixed at the derivative's RTL freeze, 1,104.92 x 544.00 um
# (design plan, Derivative partition outline)
[[goal]]
figure = "die_area_um2"
max = 601077

# The first routed layout's 103,811 um2 (run c8-1) plus 5%. The spare check
# holds the cells without the spares to this less the band's top.
[[goal]]
figure = "cell_area_um2"
max = 109000
