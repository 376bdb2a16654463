# Lane layout settings

# design
set pnr(macro_masters) {fakeram_256x64 fakeram_256x128 fakeram7_256x32 fakeregfile_64x64}
set pnr(blocks) {}
set pnr(min_layer) M2
set pnr(max_layer) M6
set pnr(macro_halo) 1.08

# floorplan
# The die outline is frozen with the RTL of release 1.1; the utilization
# sized it then.
set pnr(die) {191.484 115.830}
set pnr(utilization) 0.53
# The aspect ratio makes two lanes and the channel fill the top's height at
# the top's own utilization, as its floorplan reports, on whole rows.
set pnr(aspect) 1.67
set pnr(core_margin) 1.08

# scan
set pnr(scan_exempt) {}

# macros
# Pairs face each other from the north edge, in columns from west to east.
set pnr(macro_roles) {
  seed     fakeram_256x128   *seed*
  reorder  fakeram7_256x32   *reorder*
  delay    fakeregfile_64x64 *fft*
  segment  fakeram_256x64    *segment*
  output   fakeram_256x64    *output*
}
set pnr(macro_columns) {{seed} {reorder delay} {segment} {output}}
set pnr(pin_probe) 4.0
set pnr(macro_channel) 12.0
set pnr(multiplier_patterns) {u_fft.g_stage*.u_stage.g_general.* u_multiplier.*}
# Pin channels take cells at 40% of their area at most.
set pnr(channel_density) 40

# taps
set pnr(tap_distance) 25

# pdn
# Straps are symmetric about the lane's center lines, so that one grid
# serves every orientation at the top.
set pnr(rail_pitch) 0.54
# A strap of each net every 2.7 um on M5 keeps every cell within 1.35 um of
# a via stack to its rail, which the clock buffers need to stay inside the
# lane's IR share; M6 at 5.4 um keeps every M5 run short. That leaves
# about 79% of the M5 tracks and 88% of the M6 tracks to signals.
set pnr(m5_width) 0.12
set pnr(m5_pitch) 2.7
set pnr(m6_width) 0.16
set pnr(m6_pitch) 5.4
set pnr(free_tracks) 0.75
# memory straps
set pnr(macro_m5_width) 0.216
set pnr(macro_m5_pitch) 1.08
set pnr(macro_m5_offset) 0.27

# pins
set pnr(pin_layers) {M4 M6}
set pnr(pin_side) right
set pnr(pin_band) 24.0

# place
set pnr(place_density) 0.65

# spares
# Spare groups stand on a grid over the logic, for metal-only fixes. A grid
# point takes a group where its square holds enough logic cells and port
# pins. A group that is blocked at its point moves half a pitch at most, and
# is left out where it comes within the spacing of another group.
set pnr(spare_prefix) spare
set pnr(spare_pitch) 18.0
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
}

# cts
# Clock wires are estimated on M5, where the tree is routed, and the tree is
# built of low-threshold buffers.
set pnr(clock_layer) M5
set pnr(clock_buffers) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set pnr(clock_root) BUFx12_ASAP7_75t_L
set pnr(max_skew) 30
set pnr(clock_slew) 50
set pnr(center_roots) {}
set pnr(port_buffer) BUFx2_ASAP7_75t_R
# The test controls sit under case analysis, which hides their nets from the
# estimates and the limit checks.
set pnr(test_controls) {scan_en test_mode}
# Nets keep a fifth of their slew limit in hand for what routing adds, as
# the test controls cross the whole die.
set pnr(slew_margin) 20
# Clock buffers stay this far from a memory's edge, off the row ends.
set pnr(macro_buffer_offset) 4.0
set pnr(macro_clock_pins) {clk rclk wclk}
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
set pnr(macro_clock_lead) 25
set pnr(macro_lead_spread) 15
# Hold is repaired to a margin on the estimates here and at global routing.
# Most paths between registers lose under 2 ps of it by extraction, those
# from the input ports 5 to 15 ps, so the registers behind the ports are
# repaired with 16 ps of hold uncertainty in place of the constraints' 8.
set pnr(hold_margin) 5
set pnr(port_hold_uncertainty) 16

# route
# Signals start on M2 as in the kit's own flow, since M1 holds the cells' pins.
set pnr(clock_min_layer) M4
set pnr(layer_adjustment) 0.25
# Hold inside the lane reads a few ps worse at the top, so the lane keeps
# more than the top.
set pnr(route_hold_margin) 12
set pnr(slvt_keep_slack) 40
# Fill comes in every threshold flavor, since a gap may only take cells of
# the flavor beside it.
set pnr(fillers) {DECAPx*_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# hold
# Hold is repaired once more on the routed layout's extracted wires, up to
# this margin (ps) at every mode and corner, since short paths lose part of
# the routing stage's margin to the detailed routes. The lane's own
# extraction reads within 0.1 ps of the sign-off's, and a margin of 12 ps
# would cost some 700 buffers a lane for 2 ps.
set pnr(final_hold_margin) 10

# finish
set pnr(physical_cells) {TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL
  FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}
set pnr(image_width) 1200
