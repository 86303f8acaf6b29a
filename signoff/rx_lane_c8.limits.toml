kind = "block"
kit = "sky130hd"
cells = 32000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 3.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 11.111
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

[[goal]]
figure = "die_area_um2"
max = 700000
