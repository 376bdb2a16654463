# Top layout settings

# design
set pnr(macro_masters) {fakeram_256x128}
set pnr(blocks) {cdd_lane}
set pnr(min_layer) M2
set pnr(max_layer) M7
set pnr(macro_halo) 1.08

# floorplan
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
set pnr(m8_width) 1.0
set pnr(m8_pitch) 12.0
set pnr(m9_width) 1.6
set pnr(m9_pitch) 12.5
set pnr(bump_pitch) 50.0
set pnr(bump_pad) 16.0
# Fuse keep-out: x from the die's vertical center line, y from the south edge.
set pnr(keepout) {-120.0 0.0 -40.0 80.0}
set pnr(keepout_band) 20.0

# pins
set pnr(pin_layers) {M4 M6}
set pnr(pin_layers_vertical) {M5 M7}
set pnr(ingest_pins) {ingest*}
set pnr(readout_pins) {readout*}
set pnr(north_half_width) 80.0

# place
set pnr(place_density) 0.65
set pnr(multiplier_patterns) {}
