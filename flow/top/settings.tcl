# Top layout settings

# design
set pnr(macro_masters) {fakeram_256x128}
set pnr(blocks) {cdd_lane}
set pnr(min_layer) M2
set pnr(max_layer) M7
set pnr(macro_halo) 1.08

# floorplan
# The die outline is frozen with the RTL of release 1.1; the utilization
# sized it then.
set pnr(die) {492.480 246.240}
set pnr(utilization) 0.52
set pnr(core_margin) 1.08
set pnr(channel) 12.0
set pnr(column_min) 90.0

# scan
# The reset synchronizers keep their asynchronous flops, which have no scan twin.
set pnr(scan_exempt) {u_core_reset.stage* u_fabric_reset.stage*}

# macros
# Lanes sit in the corners with their south edge on the channel and their
# east edge on the column; each beam's two fold banks face each other.
set pnr(lanes) {
  u_lane0 {west north R0}
  u_lane1 {west south MX}
  u_lane2 {east north MY}
  u_lane3 {east south R180}
}
set pnr(lane_pin_layers) {M4 M6}
set pnr(bank_rows) {north south north south}
set pnr(bank_sides) {west west east east}
set pnr(lane_gap) 1.08
set pnr(pin_probe) 4.0
set pnr(macro_channel) 8.0

# taps
set pnr(tap_distance) 25

# pdn
set pnr(rail_pitch) 0.54
set pnr(m5_width) 0.12
set pnr(m5_pitch) 5.4
set pnr(m6_width) 0.288
set pnr(m6_pitch) 10.8
set pnr(m7_width) 0.544
set pnr(m7_pitch) 10.8
set pnr(m8_width) 2.0
set pnr(m8_pitch) 6.0
set pnr(m9_width) 2.0
set pnr(m9_pitch) 6.25
set pnr(bump_pitch) 50.0
# Pad straps keep the wide-metal spacing from each other
set pnr(pad_spacing) 3.0
set pnr(pad_cut_pitch) 0.25
set pnr(bump_pad) 16.0
# Fuse keep-out: x from the die's vertical center line, y from the south edge.
set pnr(keepout) {-120.0 0.0 -40.0 80.0}
set pnr(keepout_band) 20.0
set pnr(lane_halo) {1.0 0.0}
# lane straps
set pnr(lane_m7_width) 0.544
set pnr(lane_m7_pitch) 2.7
set pnr(lane_m7_gap) 0.15
set pnr(lane_m7_overlap) 0.05
# bank straps
set pnr(macro_m5_width) 0.216
set pnr(macro_m5_pitch) 1.08
set pnr(macro_m5_offset) 0.27

# pins
set pnr(pin_layers) {M4 M6}
set pnr(pin_layers_vertical) {M5 M7}
set pnr(ingest_pins) {ingest*}
set pnr(readout_pins) {readout*}
set pnr(north_half_width) 80.0
# Release 1.2's pin places, kept since then so that the block's abstract
# keeps its pins; empty to place them afresh in the regions above
set pnr(pin_places) $flow_dir/top/pin_places.tcl

# place
set pnr(place_density) 0.65
set pnr(multiplier_patterns) {}

# spares
# Spare groups stand on a grid over the logic, for metal-only fixes. A grid
# point takes a group where its square holds enough logic cells and port
# pins. A group that is blocked at its point moves half a pitch at most, and
# is left out where it comes within the spacing of another group.
set pnr(spare_prefix) spare
# The top's logic is denser than the lane's, so a wider pitch keeps the
# spares near 2% of its cells (59 groups at 18 um, 48 at 21 um).
set pnr(spare_pitch) 21.0
set pnr(spare_min_cells) 20
set pnr(spare_spacing) 13.5
set pnr(spare_clock) clk
# Rows of a group from the south. Each tie cell feeds its own row and the
# flop row below it, 15 loads at most.
set pnr(spare_rows) {
  {flop flop}
  {inv inv buf nand2 nand2 nor2 tie}
  {nor2 xor2 xnor2 ao22 oai22 tie}
}
# Spares are RVT, the flavor of most of the placed logic.
set pnr(spare_masters) {
  flop  SDFHx1_ASAP7_75t_R
  inv   INVx2_ASAP7_75t_R
  buf   BUFx2_ASAP7_75t_R
  nand2 NAND2x1_ASAP7_75t_R
  nor2  NOR2x1_ASAP7_75t_R
  xor2  XOR2x1_ASAP7_75t_R
  xnor2 XNOR2x1_ASAP7_75t_R
  ao22  AO22x1_ASAP7_75t_R
  oai22 OAI22x1_ASAP7_75t_R
  tie   TIELOx1_ASAP7_75t_R
  hflop SDFHx1_ASAP7_75t_R
}
# Groups whose square holds registers on hclk take a fourth row of flops
# on that clock, with a tie cell of its own.
set pnr(spare_hclk) hclk
set pnr(spare_hclk_row) {hflop hflop tie}

# cts
# Clock wires are estimated on M5, where the tree is routed, and the tree is
# built of low-threshold buffers. The core clock enters on the north edge, so
# its tree starts from a buffer at the die center.
set pnr(clock_layer) M5
set pnr(clock_buffers) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set pnr(clock_root) BUFx12_ASAP7_75t_L
set pnr(max_skew) 30
set pnr(clock_slew) 50
set pnr(center_roots) {clk}
set pnr(port_buffer) BUFx2_ASAP7_75t_R
# The test controls sit under case analysis, which hides their nets from the
# estimates and the limit checks.
set pnr(test_controls) {scan_en test_mode}
# Nets keep a fifth of their slew limit in hand for what routing adds, as
# the test controls cross the whole die.
set pnr(slew_margin) 20
# Clock buffers stay this far from a bank's edge, off the row ends.
set pnr(macro_buffer_offset) 4.0
set pnr(macro_clock_pins) {clk}
set pnr(setup_margin) 10
# The memory clock gates hang on a branch of their own, tapped the given
# number of tree buffers below the clock port, or below the center root
# where the clock has one. The branch is built of low-threshold cells for
# speed, and delayed at its root until the memories clock this far (ps)
# ahead of the registers' mean arrival at the fast corner, where their hold
# is judged. The leads may spread this far at the slow corner.
set pnr(memory_clock_tap) {clk 0}
set pnr(memory_clock_root) BUFx24_ASAP7_75t_SL
set pnr(memory_clock_buffers) {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set pnr(memory_clock_skew) 5
set pnr(memory_clock_delays) 8
set pnr(macro_clock_lead) 30
set pnr(macro_lead_spread) 15
set pnr(hold_margin) 5
# The top's port registers are repaired with 4 ps of hold uncertainty over
# the constraints' 8, since the ingest paths lose about 5 ps from the
# flow's extraction to sign-off.
set pnr(port_hold_uncertainty) 12

# route
# Signals start on M2 as in the kit's own flow, since M1 holds the cells' pins.
set pnr(clock_min_layer) M4
set pnr(layer_adjustment) 0.25
set pnr(route_hold_margin) 10
set pnr(slvt_keep_slack) 40
# Fill comes in every threshold flavor, since a gap may only take cells of
# the flavor beside it.
set pnr(fillers) {DECAPx*_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# hold
# Hold is repaired once more on the routed layout's extracted wires, up to
# this margin (ps) at every mode and corner, since short paths lose part of
# the routing stage's margin to the detailed routes, and the top's sign-off
# reads up to 2 ps less than the flow's own extraction.
set pnr(final_hold_margin) 12

# finish
set pnr(physical_cells) {TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL
  FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}
set pnr(image_width) 1200
