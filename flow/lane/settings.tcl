# Lane layout settings

# design
set pnr(macro_masters) {fakeram_256x64 fakeram_256x128 fakeram7_256x32 fakeregfile_64x64}
set pnr(blocks) {}
set pnr(min_layer) M2
set pnr(max_layer) M6
set pnr(macro_halo) 1.08

# floorplan
set pnr(utilization) 0.53
# The aspect ratio makes two lanes and the channel fill the top's height at
# the top's own utilization, as its floorplan reports.
set pnr(aspect) 1.68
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
set pnr(m5_width) 0.12
set pnr(m5_pitch) 5.4
set pnr(m6_width) 0.288
set pnr(m6_pitch) 10.8
set pnr(free_tracks) 0.85

# pins
set pnr(pin_layers) {M4 M6}
set pnr(pin_side) right
set pnr(pin_band) 24.0

# place
set pnr(place_density) 0.65
