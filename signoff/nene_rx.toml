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
