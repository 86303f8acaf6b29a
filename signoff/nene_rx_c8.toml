include = "signoff/nene_rx_c8.limits.toml"
design = "designs/nene_rx_c8.json"

[files]
synth = "build/nene_rx_c8/synth/nene_rx_c8.v"
def = "build/nene_rx_c8/final.def"
gds = "build/nene_rx_c8/final.gds"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/nene_rx_c8/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# The statistics wrapper names both macros in its generate block, so the
# coverage and mutant builds, which elaborate every branch, need the other
# one's model too.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "rx_lane_c8"
lef = "build/rx_lane_c8/rx_lane_c8.lef"
gds = "build/rx_lane_c8/final.gds"
lib = { slow = "build/rx_lane_c8/rx_lane_c8_slow.lib", typical = "build/rx_lane_c8/rx_lane_c8_typical.lib", fast = "build/rx_lane_c8/rx_lane_c8_fast.lib" }

# Reset values of the lanes' writable words at power-up, after a master reset
# that follows a full write or a write of the descrambler's byte alone, and
# after a master reset that falls between a write's accepting edge and its act.
[[extra_bench]]
top = "reset_values_tb"
files = ["tests/reset_values_tb.sv"]
defines = ["NENE_RX_CLASSES=8"]

[[mode]]
name = "func"
sdc = ["constraints/nene_rx.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nene_rx.shift.sdc"]

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
reason = "the master reset is an outside pin, synchronized on clk for assertion and release"

[[crossing]]
scheme = "reset"
from = ["s_axi_aresetn"]
reason = "the AXI reset reaches only the clear pins of its synchronizer, released on axi_clk; the synchronizer clears at once only the response and read-data flops, which drive ports alone, gates the handshake outputs, and feeds the one flop that decides whether a write acts (u_axi/write_take), whose output is used only at the next axi_clk edge; the interface state is cleared from its clk copy (u_axi_state_sync), and the register file loads only from the slave's write registers after that decision"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow"

[[timing.macro_pin]]
name = ["u_linebuf*/u_ram/addr0*", "u_linebuf*/u_ram/addr1*", "u_linebuf*/u_ram/wmask0*"]
reason = "the macro's view sets 0.04 ns on its address and mask pins, which no kit cell meets; the SDC's 0.75 ns limit holds them"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every register is a 32-bit word, so the byte address bits 1:0 are ignored as the interface document states"

# Worst distance of the interpolator code from the eye centre over a
# dwell-1,024 scan at a drift of 0.05 codes a cycle (design plan, Eye-scan
# re-tracking)
[[goal]]
figure = "bench_scan_phase_error_codes"
max = 2

# The 90 MHz grade
[[goal]]
figure = "period_ns"
max = 11.111

# The outline fixed at the derivative's RTL freeze, 4,511.68 x 1,218.56 um
# (design plan, Derivative top outline)
[[goal]]
figure = "die_area_um2"
max = 5497753

# The first routed layout's 139,669 um2 (run c8-1) plus 5%. The spare check
# holds the cells without the spares to this less the band's top.
[[goal]]
figure = "cell_area_um2"
max = 146700

# The top's own power at the workload, the partitions and line buffers
# aside: the 16-class top's bound, since the logic, the line buffers and the
# workload are the same (design plan, Derivative goals).
[[goal]]
figure = "top_power_mw"
value = "power_mw - macro_power_mw"
max = 13.5

# A lane's sweep class counter without its reset
[[fault]]
patch = "tests/faults/stats_sweep_class_reset.patch"
fails = "bench:run/test=reset_master"

# Feed points where the chip's grid meets the block: both ends of every met5
# strap that reaches the die edge. Written by scripts/power_sources.py from
# build/nene_rx_c8/final.def.
[power]
sources.VDD = [["met5", 0.80, 51.68], ["met5", 0.80, 78.88], ["met5", 0.80, 106.08], ["met5", 0.80, 133.28], ["met5", 0.80, 160.48], ["met5", 0.80, 187.68], ["met5", 0.80, 214.88], ["met5", 0.80, 242.08], ["met5", 0.80, 269.28], ["met5", 0.80, 296.48], ["met5", 0.80, 323.68], ["met5", 0.80, 350.88], ["met5", 0.80, 378.08], ["met5", 0.80, 405.28], ["met5", 0.80, 432.48], ["met5", 0.80, 459.68], ["met5", 0.80, 486.88], ["met5", 0.80, 514.08], ["met5", 0.80, 541.28], ["met5", 0.80, 595.68], ["met5", 0.80, 622.88], ["met5", 0.80, 650.08], ["met5", 0.80, 677.28], ["met5", 0.80, 704.48], ["met5", 0.80, 731.68], ["met5", 0.80, 758.88], ["met5", 0.80, 786.08], ["met5", 0.80, 813.28], ["met5", 0.80, 840.48], ["met5", 0.80, 867.68], ["met5", 0.80, 894.88], ["met5", 0.80, 922.08], ["met5", 0.80, 949.28], ["met5", 0.80, 976.48], ["met5", 0.80, 1003.68], ["met5", 0.80, 1030.88], ["met5", 0.80, 1058.08], ["met5", 0.80, 1085.28], ["met5", 0.80, 1112.48], ["met5", 0.80, 1139.68], ["met5", 0.80, 1166.88], ["met5", 0.80, 1194.08], ["met5", 2.64, 4.08], ["met5", 4509.04, 4.08], ["met5", 4510.88, 51.68], ["met5", 4510.88, 78.88], ["met5", 4510.88, 106.08], ["met5", 4510.88, 133.28], ["met5", 4510.88, 160.48], ["met5", 4510.88, 187.68], ["met5", 4510.88, 214.88], ["met5", 4510.88, 242.08], ["met5", 4510.88, 269.28], ["met5", 4510.88, 296.48], ["met5", 4510.88, 323.68], ["met5", 4510.88, 350.88], ["met5", 4510.88, 378.08], ["met5", 4510.88, 405.28], ["met5", 4510.88, 432.48], ["met5", 4510.88, 459.68], ["met5", 4510.88, 486.88], ["met5", 4510.88, 514.08], ["met5", 4510.88, 541.28], ["met5", 4510.88, 595.68], ["met5", 4510.88, 622.88], ["met5", 4510.88, 650.08], ["met5", 4510.88, 677.28], ["met5", 4510.88, 704.48], ["met5", 4510.88, 731.68], ["met5", 4510.88, 758.88], ["met5", 4510.88, 786.08], ["met5", 4510.88, 813.28], ["met5", 4510.88, 840.48], ["met5", 4510.88, 867.68], ["met5", 4510.88, 894.88], ["met5", 4510.88, 922.08], ["met5", 4510.88, 949.28], ["met5", 4510.88, 976.48], ["met5", 4510.88, 1003.68], ["met5", 4510.88, 1030.88], ["met5", 4510.88, 1058.08], ["met5", 4510.88, 1085.28], ["met5", 4510.88, 1112.48], ["met5", 4510.88, 1139.68], ["met5", 4510.88, 1166.88], ["met5", 4510.88, 1194.08]]
sources.VSS = [["met5", 0.80, 10.88], ["met5", 0.80, 38.08], ["met5", 0.80, 65.28], ["met5", 0.80, 92.48], ["met5", 0.80, 119.68], ["met5", 0.80, 146.88], ["met5", 0.80, 174.08], ["met5", 0.80, 201.28], ["met5", 0.80, 228.48], ["met5", 0.80, 255.68], ["met5", 0.80, 282.88], ["met5", 0.80, 310.08], ["met5", 0.80, 337.28], ["met5", 0.80, 364.48], ["met5", 0.80, 391.68], ["met5", 0.80, 418.88], ["met5", 0.80, 446.08], ["met5", 0.80, 473.28], ["met5", 0.80, 500.48], ["met5", 0.80, 527.68], ["met5", 0.80, 554.88], ["met5", 0.80, 582.08], ["met5", 0.80, 609.28], ["met5", 0.80, 636.48], ["met5", 0.80, 663.68], ["met5", 0.80, 690.88], ["met5", 0.80, 718.08], ["met5", 0.80, 745.28], ["met5", 0.80, 772.48], ["met5", 0.80, 799.68], ["met5", 0.80, 826.88], ["met5", 0.80, 854.08], ["met5", 0.80, 881.28], ["met5", 0.80, 908.48], ["met5", 0.80, 935.68], ["met5", 0.80, 962.88], ["met5", 0.80, 990.08], ["met5", 0.80, 1017.28], ["met5", 0.80, 1044.48], ["met5", 0.80, 1071.68], ["met5", 0.80, 1098.88], ["met5", 0.80, 1126.08], ["met5", 0.80, 1153.28], ["met5", 0.80, 1180.48], ["met5", 0.80, 1207.68], ["met5", 4510.88, 10.88], ["met5", 4510.88, 38.08], ["met5", 4510.88, 65.28], ["met5", 4510.88, 92.48], ["met5", 4510.88, 119.68], ["met5", 4510.88, 146.88], ["met5", 4510.88, 174.08], ["met5", 4510.88, 201.28], ["met5", 4510.88, 228.48], ["met5", 4510.88, 255.68], ["met5", 4510.88, 282.88], ["met5", 4510.88, 310.08], ["met5", 4510.88, 337.28], ["met5", 4510.88, 364.48], ["met5", 4510.88, 391.68], ["met5", 4510.88, 418.88], ["met5", 4510.88, 446.08], ["met5", 4510.88, 473.28], ["met5", 4510.88, 500.48], ["met5", 4510.88, 527.68], ["met5", 4510.88, 554.88], ["met5", 4510.88, 582.08], ["met5", 4510.88, 609.28], ["met5", 4510.88, 636.48], ["met5", 4510.88, 663.68], ["met5", 4510.88, 690.88], ["met5", 4510.88, 718.08], ["met5", 4510.88, 745.28], ["met5", 4510.88, 772.48], ["met5", 4510.88, 799.68], ["met5", 4510.88, 826.88], ["met5", 4510.88, 854.08], ["met5", 4510.88, 881.28], ["met5", 4510.88, 908.48], ["met5", 4510.88, 935.68], ["met5", 4510.88, 962.88], ["met5", 4510.88, 990.08], ["met5", 4510.88, 1017.28], ["met5", 4510.88, 1044.48], ["met5", 4510.88, 1071.68], ["met5", 4510.88, 1098.88], ["met5", 4510.88, 1126.08], ["met5", 4510.88, 1153.28], ["met5", 4510.88, 1180.48], ["met5", 4510.88, 1207.68]]
