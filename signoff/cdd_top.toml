include = ["signoff/cdd_top.limits.toml", "signoff/cdd_top.bumps.toml"]
design = "design.json"
# The top's checks read the four lanes' layouts as well.
patience = 3

[files]
synth = "build/cdd_top/synth/cdd_top.v"
def = "build/cdd_top/final/cdd_top.def"
gds = "build/cdd_top/final/cdd_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/cdd_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cdd_top.shift.sdc"]

[[timing.port]]
name = "scan*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[macro]]
name = "cdd_lane"
lef = "build/cdd_lane/views/cdd_lane.lef"
gds = "build/cdd_lane/final/cdd_lane.gds"
lib = { slow = "build/cdd_lane/views/cdd_lane_slow.lib", fast = "build/cdd_lane/views/cdd_lane_fast.lib", typical = "build/cdd_lane/views/cdd_lane_typical.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["rtl/sram_models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/sram_models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/sram_models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/sram_models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock branch to another"
