include = "signoff/nene_rx_c8.limits.toml"
design = "designs/nene_rx_c8.json"

[files]
synth = "build/nene_rx_c8/synth/nene_rx_c8.v"
def = "build/nene_rx_c8/final.def"
gds = "build/nene_rx_c8/final.gds"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/nene_rx_c8/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "rx_lane_c8"
lef = "build/rx_lane_c8/rx_lane_c8.lef"
gds = "build/rx_lane_c8/final.gds"
lib = { slow = "build/rx_lane_c8/rx_lane_c8_slow.lib", typical = "build/rx_lane_c8/rx_lane_c8_typical.lib", fast = "build/rx_lane_c8/rx_lane_c8_fast.lib" }

# Reset values of the lanes' writable words at power-up, and after a master
# reset that follows a full write or a write of the descrambler's byte alone.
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
reason = "the AXI reset asserts asynchronously and is released on axi_clk by a reset synchronizer"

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

# The top's own power at the workload, the partitions and line buffers
# aside: the 16-class top's bound, since the logic, the line buffers and the
# workload are the same (design plan, Derivative goals).
[[goal]]
figure = "top_power_mw"
value = "power_mw - macro_power_mw"
max = 13.5
