kind = "block"
kit = "asap7"
cells = 60000

[limits]
ir_drop_pct = 1.7

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
corner = "SS"
macro_mw.fakeregfile_128x64 = 2.5
macro_mw.fakeregfile_32x46 = 1.2

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.78125
uncertainty_ns = [0.008, 0.0234375]

[[timing.clock]]
name = "clk_h"
modes = ["func"]
period_ns = 1.5625
uncertainty_ns = [0.008, 0.046875]

[[timing.clock]]
name = "clk_q"
modes = ["func"]
period_ns = 3.125
uncertainty_ns = [0.008, 0.09375]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = "div_sync"
modes = ["func"]
input_ns = [0.0, 0.3125]
against = "pin"

[[timing.port]]
name = "cxl_*"
modes = ["func"]
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.7]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "qm_*"
modes = ["func"]
input_ns = [0.0, 1.7]
output_ns = [0.0, 1.7]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "dma_*"
modes = ["func"]
input_ns = [0.0, 1.7]
output_ns = [0.0, 1.7]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_fragment_rate_pct"
min = 100.0

[[goal]]
figure = "die_area_um2"
max = 152605
