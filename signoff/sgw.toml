include = "signoff/sgw.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/sgw.v"
def = "build/sgw/final.def"
gds = "build/sgw/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sgw/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sgw/shift.sdc"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "sgw_lane"
lef = "build/lane/views/sgw_lane.lef"
gds = "build/lane/final.gds"
lib = { slow = "build/lane/views/sgw_lane_SS.lib", typical = "build/lane/views/sgw_lane_TT.lib", fast = "build/lane/views/sgw_lane_FF.lib" }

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

[[crossing]]
scheme = "reset"
from = ["rst_n", "por_n", "presetn"]
reason = "asynchronous resets from the chip, each into its own reset synchronizer"

# Budgets of the ports that the limits leave open: div_sync comes from the
# chip clock controller, and resets and scan ports are not timed in
# functional mode beyond their bounds.
[[timing.port]]
name = "div_sync"
modes = ["func"]
input_ns = [0.0, 0.3125]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.078125]
output_ns = [0.0, 0.078125]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# The step register is reset to IDLE and only ever loaded with the seven
# step_t codes, so no input reaches the eighth.
[[coverage.exclude]]
module = "sgw_lane_engine"
text = ["default: begin"]
reason = "step holds one of the seven step_t codes from reset on, so its default arm is unreachable"

# The dividers take clk at the trunk, ahead of the tree, so that the
# divided clocks reach their registers at their insertion targets. div_sync
# is timed from their clock pin (constraints/sgw/func.sdc).
[[timing.offset]]
name = ["u_clocks.clk_h_divider*", "u_clocks.clk_q_divider*"]
reason = "divider registers clocked at the clock trunk, ahead of the tree; div_sync is timed against their clock pin"

# APB REGISTERS
# The request and the acknowledgement cross between pclk and clk through
# two-stage synchronizers; the words they hold are sampled only after them.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.ack", "u_apb_regs.request", "u_clocks.rst_clk_n"]
reason = "APB request and acknowledgement toggles and the clk reset release, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.access_addr", "u_apb_regs.access_data", "u_apb_regs.access_write", "u_apb_regs.read_data"]
reason = "APB address, write data and read data are held until the synchronized request or acknowledgement has been seen"

# CHAIN PORTS
# The functional SDC makes the chain ports false paths, so the first and last
# links of a chain show as crossings; with scan_en low no register takes SI.
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_lane_*.scan_in"]
reason = "scan chain input, unread in functional mode with scan_en low; shift mode times it"

[[crossing]]
scheme = "other"
from = ["u_apb_regs.apb_pslverr"]
to = ["scan_out"]
reason = "last register of a chain into scan_out, which carries no functional data; shift mode times it"
