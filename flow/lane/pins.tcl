# Lane pin placement

source [file join [file dirname [info script]] .. common.tcl]
open_stage
set block [ord::get_db_block]
set core [$block getCoreArea]

# put every signal pin and the clock on the east edge above the south corner
set names {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend names [$bterm getName]
  }
}
set low [um [$core yMin]]
set high [expr {[um [[$block getDieArea] yMin]] + $pnr(pin_band)}]
set_io_pin_constraint -pin_names $names -region $pnr(pin_side):$low-$high
place_pins -hor_layers $pnr(pin_layers) -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# report the pin spread
set top 0
set layers {}
foreach name $names {
  foreach bpin [[$block findBTerm $name] getBPins] {
    foreach box [$bpin getBoxes] {
      set top [expr {max($top, [$box yMax])}]
      dict incr layers [[$box getTechLayer] getName]
    }
  }
}
write_figures $reports/pins.txt [list signal_pins [llength $names] \
  highest_pin_um [format %.3f [um $top]] pins_by_layer $layers]

save_stage
