include = ["signoff/cdd_top.limits.toml", "signoff/cdd_top.bumps.toml"]
name = "cdd_top-lane-eco"
design = "build/eco/lane-$eco/design_top.json"
# The top's checks read the four lanes' layouts as well.
patience = 3

# The lane ECO's name, as make eco-lane-at-top ECO=eco/NAME.patch gives it,
# and the build folder of the base release, whose top layout stays
[vars]
eco = "lane-trial"
base = "build"

[files]
synth = "$base/cdd_top/synth/cdd_top.v"
def = "$base/cdd_top/final/cdd_top.def"
gds = "build/eco/lane-$eco/top/cdd_top.gds"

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
lef = "build/eco/lane-$eco/views/cdd_lane.lef"
gds = "build/eco/lane-$eco/final/cdd_lane.gds"
lib = { slow = "build/eco/lane-$eco/views/cdd_lane_slow.lib", fast = "build/eco/lane-$eco/views/cdd_lane_fast.lib", typical = "build/eco/lane-$eco/views/cdd_lane_typical.lib" }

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
