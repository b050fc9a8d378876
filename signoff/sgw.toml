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

[[crossing]]
scheme = "reset"
from = ["rst_n", "por_n", "presetn"]
reason = "asynchronous resets from the chip, each into its own reset synchronizer"
