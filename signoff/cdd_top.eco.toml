include = ["signoff/cdd_top.limits.toml", "signoff/cdd_top.bumps.toml"]
name = "cdd_top-eco"
design = "build/eco/top-$eco/design.json"
# The top's checks read the four lanes' layouts as well.
patience = 3

# The ECO's name, as make eco-top ECO=eco/NAME.patch gives it, the build
# folder of the base release, the lane ECO of the same change, whose views
# and GDS the top places, and the whole sign-off run of that lane ECO, which
# the levels check reads and which must have judged the same lane GDS file
[vars]
eco = "clear"
base = "build"
lane_eco = "build/eco/lane-$eco"
lane_run = "build/signoff/cdd_lane-eco"

[files]
synth = "build/eco/top-$eco/synth/cdd_top.v"
def = "build/eco/top-$eco/final/cdd_top.def"
gds = "build/eco/top-$eco/final/cdd_top.gds"

[frozen]
start = "build/eco/top-$eco/base/cdd_top.def"
keep = ["base_layers", "ports", "pins", "outline", "clock_tree"]
reason = "a metal-only ECO: spare cells placed with the base take the changed logic, and only the wires of the nets it touches are routed again"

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
lef = "$lane_eco/views/cdd_lane.lef"
gds = "$lane_eco/final/cdd_lane.gds"
lib = { slow = "$lane_eco/views/cdd_lane_slow.lib", fast = "$lane_eco/views/cdd_lane_fast.lib", typical = "$lane_eco/views/cdd_lane_typical.lib" }
report = "$lane_run/report.json"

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
hold = { scan_en = 0, test_mode = 0, "cdd_lane/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after placement, through the lanes' own chains, whose scan inputs the RTL ties low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock branch to another"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the AHB-Lite slave takes every transfer alone, whatever its burst type and protection, and tells a transfer by HTRANS[1] (NONSEQ or SEQ), as the interface specification states"

# Configuration crossing: a four-phase handshake carries each request from
# the fabric to the core with its data held in fabric registers, and the
# result back
[[crossing]]
scheme = "synchroniser"
from = ["u_config_cdc.request", "u_config_cdc.acknowledge", "u_config_cdc.core_reset_flag"]
reason = "request and acknowledge of the configuration handshake, and the core reset flag, each through a two-flop synchronizer into the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_config_cdc.held_clear"]
reason = "the CLEAR flag of release 1.3, loaded with the rest of the request at its launch and held until the next one; the core reads it only in the cycle of action_start, after its request synchronizer has risen, through the gate that action_start opens"

[[crossing]]
scheme = "qualified"
from = ["u_config_cdc.held_*"]
reason = "request data held in fabric registers from the request until the acknowledge; the core takes it only after its request synchronizer has risen"

[[crossing]]
scheme = "qualified"
from = ["u_config_core.action_error", "u_config_core.action_data"]
reason = "the core's result, held from the acknowledge until the next request; the fabric reads it only after its acknowledge synchronizer has risen"

# Resets: each enters a synchronizer of its own clock that asserts at once
# and releases on the clock
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
reason = "core reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["hresetn"]
to = ["u_fabric_reset.stage1", "u_fabric_reset.stage2"]
reason = "fabric reset synchronizer"

# The CLEAR command of release 1.3, written from the interface text
[[extra_bench]]
top = "clear_tb"
files = ["tests/clear/clear_tb.sv"]
plusargs = ["+test=running", "+test=edge", "+test=core_reset", "+test=commands"]
timescale = "1ns/1ps"

# Release 1.3's own targets for the ECO'd top: the margins of release 1.2,
# its layout held, and peak power within 1% of release 1.2's 162.1 mW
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
figure = "power_mw"
max = 163.7

[[goal]]
figure = "cells_added"
max = 0
