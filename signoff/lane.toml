include = "signoff/lane.limits.toml"
design = "designs/lane.json"
patience = 3
# clk_q is clk divided by four in the top's clock center, so the two pins
# keep a fixed phase, and the SDC times every path between them.
related_clocks = [["clk", "clk_q"]]

[files]
synth = "build/synth/sgw_lane.v"
def = "build/lane/final.def"
gds = "build/lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lane/shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Where a chain passes from one clock to the next, the stitching puts a
# negative-level latch between the two registers, so that the shift holds at
# the clock skew between the trees.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches between the clock domains of a chain, inserted by the stitching after global placement"

# Lane port budgets. Every lane port is flop to flop with the top, and the
# top's wire and register take 40% of the clk period outside the pin.
[[timing.port]]
name = "rst_q_n"
modes = ["func"]
input_ns = [0.0, 1.25]

[[timing.port]]
name = "frag_*"
modes = ["func"]
input_ns = [0.0, 2.3]
output_ns = [0.0, 2.78125]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.3125]
output_ns = [0.0, 0.3125]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# The step register is reset to IDLE and only ever loaded with the seven
# step_t codes, so no input reaches the eighth.
[[coverage.exclude]]
module = "sgw_lane_engine"
text = ["default: begin"]
reason = "step holds one of the seven step_t codes from reset on, so its default arm is unreachable"
