kind = "block"
kit = "sky130hd"
cells = 24000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "met5"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 3.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 11.111
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 22.222
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "s_axi_aclk"
modes = ["func"]
period_ns = 22.222
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

[[timing.port]]
name = "fe_*"
modes = ["func"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "ol_*"
modes = ["func"]
output_ns = [0.0, 7.3]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]
against = "pin"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 6.667]
output_ns = [0.0, 6.667]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[goal]]
figure = "bench_line_cycles"
max = 120

[[goal]]
figure = "bench_loop_latency_cycles"
max = 6

[[goal]]
figure = "die_area_um2"
max = 6400000
