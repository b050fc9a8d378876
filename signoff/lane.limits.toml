kind = "block"
kit = "asap7"
cells = 58000

[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
corner = "SS"
macro_mw.fakeram7_64x256 = 4.0
macro_mw.fakeregfile_128x64 = 2.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.78125
uncertainty_ns = [0.008, 0.0234375]

[[timing.clock]]
name = "clk_q"
modes = ["func"]
period_ns = 3.125
uncertainty_ns = [0.008, 0.09375]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[goal]]
figure = "die_area_um2"
max = 13034
