include = "signoff/nene_rx.limits.toml"
design = "designs/nene_rx.json"

[files]
synth = "build/nene_rx/synth/nene_rx.v"
def = "build/nene_rx/final.def"
gds = "build/nene_rx/final.gds"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/nene_rx/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "rx_lane"
lef = "build/rx_lane/rx_lane.lef"
gds = "build/rx_lane/final.gds"
lib = { slow = "build/rx_lane/rx_lane_slow.lib", typical = "build/rx_lane/rx_lane_typical.lib", fast = "build/rx_lane/rx_lane_fast.lib" }

# Reset values of the lanes' writable words at power-up, after a master reset
# that follows a full write or a write of the descrambler's byte alone, and
# after a master reset that falls between a write's accepting edge and its act.
[[extra_bench]]
top = "reset_values_tb"
files = ["tests/reset_values_tb.sv"]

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

# Cells of the top: release 1.2's 130,000 um2 stands. The grade allows
# release 1.2's 139,625 um2 plus 5% for its sizing (146,600 um2), and the
# spares of release 2.1 add 3% of release 2.0's 144,825 um2 to that. The
# spare check holds the cells without the spares to 146,600 um2.
[[goal]]
figure = "cell_area_um2"
max = 130000

[[goal]]
figure = "grade_cell_area_um2"
value = "cell_area_um2"
max = 150900

# The top's own power at the workload, the partitions and line buffers
# aside: release 1.2's 10.75 mW scaled to 90 MHz, plus 5% for the grade's
# sizing.
[[goal]]
figure = "top_power_mw"
value = "power_mw - macro_power_mw"
max = 13.5

# Mutants of the timing-unlock logic of release 2.2
[[fault]]
patch = "tests/faults/unlock_status_without_event.patch"
fails = "bench:run/test=training"

[[fault]]
patch = "tests/faults/unlock_armed_without_ready.patch"
fails = "bench:run/test=training"

[[fault]]
patch = "tests/faults/unlock_irq_without_bit4.patch"
fails = "bench:run/test=training"

[[fault]]
patch = "tests/faults/unlock_old_id.patch"
fails = "bench:run/test=registers"

[[fault]]
patch = "tests/faults/unlock_event_not_held.patch"
fails = "bench:run/test=training"

[[fault]]
patch = "tests/faults/write_take_without_reset.patch"
fails = "bench:run/test=reset_axi"

[[fault]]
patch = "tests/faults/write_registers_every_edge.patch"
fails = "bench:run/test=registers"

[[fault]]
patch = "tests/faults/write_from_ready.patch"
fails = "bench:run/test=registers"

# A lane's sweep class counter without its reset
[[fault]]
patch = "tests/faults/stats_sweep_class_reset.patch"
fails = "bench:run/test=reset_master"

# Feed points where the chip's grid meets the block: both ends of every met5
# strap that reaches the die edge. Written by scripts/power_sources.py from
# build/nene_rx/final.def.
[power]
sources.VDD = [["met5", 0.80, 51.68], ["met5", 0.80, 78.88], ["met5", 0.80, 106.08], ["met5", 0.80, 133.28], ["met5", 0.80, 160.48], ["met5", 0.80, 187.68], ["met5", 0.80, 214.88], ["met5", 0.80, 242.08], ["met5", 0.80, 269.28], ["met5", 0.80, 296.48], ["met5", 0.80, 323.68], ["met5", 0.80, 350.88], ["met5", 0.80, 378.08], ["met5", 0.80, 405.28], ["met5", 0.80, 432.48], ["met5", 0.80, 459.68], ["met5", 0.80, 486.88], ["met5", 0.80, 514.08], ["met5", 0.80, 541.28], ["met5", 0.80, 568.48], ["met5", 0.80, 595.68], ["met5", 0.80, 622.88], ["met5", 0.80, 650.08], ["met5", 0.80, 704.48], ["met5", 0.80, 731.68], ["met5", 0.80, 758.88], ["met5", 0.80, 786.08], ["met5", 0.80, 813.28], ["met5", 0.80, 840.48], ["met5", 0.80, 867.68], ["met5", 0.80, 894.88], ["met5", 0.80, 922.08], ["met5", 0.80, 949.28], ["met5", 0.80, 976.48], ["met5", 0.80, 1003.68], ["met5", 0.80, 1030.88], ["met5", 0.80, 1058.08], ["met5", 0.80, 1085.28], ["met5", 0.80, 1112.48], ["met5", 0.80, 1139.68], ["met5", 0.80, 1166.88], ["met5", 0.80, 1194.08], ["met5", 0.80, 1221.28], ["met5", 0.80, 1248.48], ["met5", 0.80, 1275.68], ["met5", 0.80, 1302.88], ["met5", 2.64, 4.08], ["met5", 5281.84, 4.08], ["met5", 5283.68, 51.68], ["met5", 5283.68, 78.88], ["met5", 5283.68, 106.08], ["met5", 5283.68, 133.28], ["met5", 5283.68, 160.48], ["met5", 5283.68, 187.68], ["met5", 5283.68, 214.88], ["met5", 5283.68, 242.08], ["met5", 5283.68, 269.28], ["met5", 5283.68, 296.48], ["met5", 5283.68, 323.68], ["met5", 5283.68, 350.88], ["met5", 5283.68, 378.08], ["met5", 5283.68, 405.28], ["met5", 5283.68, 432.48], ["met5", 5283.68, 459.68], ["met5", 5283.68, 486.88], ["met5", 5283.68, 514.08], ["met5", 5283.68, 541.28], ["met5", 5283.68, 568.48], ["met5", 5283.68, 595.68], ["met5", 5283.68, 622.88], ["met5", 5283.68, 650.08], ["met5", 5283.68, 704.48], ["met5", 5283.68, 731.68], ["met5", 5283.68, 758.88], ["met5", 5283.68, 786.08], ["met5", 5283.68, 813.28], ["met5", 5283.68, 840.48], ["met5", 5283.68, 867.68], ["met5", 5283.68, 894.88], ["met5", 5283.68, 922.08], ["met5", 5283.68, 949.28], ["met5", 5283.68, 976.48], ["met5", 5283.68, 1003.68], ["met5", 5283.68, 1030.88], ["met5", 5283.68, 1058.08], ["met5", 5283.68, 1085.28], ["met5", 5283.68, 1112.48], ["met5", 5283.68, 1139.68], ["met5", 5283.68, 1166.88], ["met5", 5283.68, 1194.08], ["met5", 5283.68, 1221.28], ["met5", 5283.68, 1248.48], ["met5", 5283.68, 1275.68], ["met5", 5283.68, 1302.88]]
sources.VSS = [["met5", 0.80, 10.88], ["met5", 0.80, 38.08], ["met5", 0.80, 65.28], ["met5", 0.80, 92.48], ["met5", 0.80, 119.68], ["met5", 0.80, 146.88], ["met5", 0.80, 174.08], ["met5", 0.80, 201.28], ["met5", 0.80, 228.48], ["met5", 0.80, 255.68], ["met5", 0.80, 282.88], ["met5", 0.80, 310.08], ["met5", 0.80, 337.28], ["met5", 0.80, 364.48], ["met5", 0.80, 391.68], ["met5", 0.80, 418.88], ["met5", 0.80, 446.08], ["met5", 0.80, 473.28], ["met5", 0.80, 500.48], ["met5", 0.80, 527.68], ["met5", 0.80, 554.88], ["met5", 0.80, 582.08], ["met5", 0.80, 609.28], ["met5", 0.80, 636.48], ["met5", 0.80, 663.68], ["met5", 0.80, 690.88], ["met5", 0.80, 718.08], ["met5", 0.80, 745.28], ["met5", 0.80, 772.48], ["met5", 0.80, 799.68], ["met5", 0.80, 826.88], ["met5", 0.80, 854.08], ["met5", 0.80, 881.28], ["met5", 0.80, 908.48], ["met5", 0.80, 935.68], ["met5", 0.80, 962.88], ["met5", 0.80, 990.08], ["met5", 0.80, 1017.28], ["met5", 0.80, 1044.48], ["met5", 0.80, 1071.68], ["met5", 0.80, 1098.88], ["met5", 0.80, 1126.08], ["met5", 0.80, 1153.28], ["met5", 0.80, 1180.48], ["met5", 0.80, 1207.68], ["met5", 0.80, 1234.88], ["met5", 0.80, 1262.08], ["met5", 0.80, 1289.28], ["met5", 0.80, 1316.48], ["met5", 5283.68, 10.88], ["met5", 5283.68, 38.08], ["met5", 5283.68, 65.28], ["met5", 5283.68, 92.48], ["met5", 5283.68, 119.68], ["met5", 5283.68, 146.88], ["met5", 5283.68, 174.08], ["met5", 5283.68, 201.28], ["met5", 5283.68, 228.48], ["met5", 5283.68, 255.68], ["met5", 5283.68, 282.88], ["met5", 5283.68, 310.08], ["met5", 5283.68, 337.28], ["met5", 5283.68, 364.48], ["met5", 5283.68, 391.68], ["met5", 5283.68, 418.88], ["met5", 5283.68, 446.08], ["met5", 5283.68, 473.28], ["met5", 5283.68, 500.48], ["met5", 5283.68, 527.68], ["met5", 5283.68, 554.88], ["met5", 5283.68, 582.08], ["met5", 5283.68, 609.28], ["met5", 5283.68, 636.48], ["met5", 5283.68, 663.68], ["met5", 5283.68, 690.88], ["met5", 5283.68, 718.08], ["met5", 5283.68, 745.28], ["met5", 5283.68, 772.48], ["met5", 5283.68, 799.68], ["met5", 5283.68, 826.88], ["met5", 5283.68, 854.08], ["met5", 5283.68, 881.28], ["met5", 5283.68, 908.48], ["met5", 5283.68, 935.68], ["met5", 5283.68, 962.88], ["met5", 5283.68, 990.08], ["met5", 5283.68, 1017.28], ["met5", 5283.68, 1044.48], ["met5", 5283.68, 1071.68], ["met5", 5283.68, 1098.88], ["met5", 5283.68, 1126.08], ["met5", 5283.68, 1153.28], ["met5", 5283.68, 1180.48], ["met5", 5283.68, 1207.68], ["met5", 5283.68, 1234.88], ["met5", 5283.68, 1262.08], ["met5", 5283.68, 1289.28], ["met5", 5283.68, 1316.48]]
