include = "signoff/cdd_lane.limits.toml"
name = "cdd_lane-eco"
design = "build/eco/lane-$eco/design.json"

# The ECO's name, as make eco-lane ECO=eco/NAME.patch gives it
[vars]
eco = "clear"

[files]
synth = "build/eco/lane-$eco/synth/cdd_lane.v"
def = "build/eco/lane-$eco/final/cdd_lane.def"
gds = "build/eco/lane-$eco/final/cdd_lane.gds"

[frozen]
start = "build/eco/lane-$eco/base/cdd_lane.def"
keep = ["base_layers", "ports", "pins", "outline", "clock_tree"]
reason = "a metal-only ECO: spare cells placed with the base take the changed logic, and only the wires of the nets it touches are routed again"

[[mode]]
name = "func"
sdc = ["constraints/cdd_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cdd_lane.shift.sdc"]

[[timing.port]]
name = "*"
input_pct = [0, 55]
output_pct = [0, 55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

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

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the lane takes its resets already synchronized from the top and has no test logic of its own, so test_mode only keeps the lane's test ports alike with the top's"

[[extra_bench]]
top = "lane_tb"
files = ["tb/ingest_driver.sv", "tb/lane_tb.sv"]
plusargs = ["+test=lane"]
timescale = "1ns/1ps"

# The lane's command bit CLEAR of release 1.3, written from the interface text
[[extra_bench]]
top = "clear_lane_tb"
files = ["tests/clear/clear_lane_tb.sv"]
plusargs = ["+test=edge", "+test=commands"]
timescale = "1ns/1ps"

# Release 1.3's own targets for the ECO'd lane: the margins of release 1.2
# and its layout held
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.020

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.008

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.008

[[goal]]
figure = "cells_added"
max = 0
