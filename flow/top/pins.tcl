# Top pin placement

source [file join [file dirname [info script]] .. common.tcl]
open_stage
set block [ord::get_db_block]
set die [$block getDieArea]
set center_x [um [expr {([$die xMin] + [$die xMax]) / 2}]]

# Signal ports whose names match one of the patterns
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# Span of the plain channel between two lanes, in microns
proc channel_span {north south} {
  return [format "%.3f-%.3f" [lindex [outline $south] 3] [lindex [outline $north] 1]]
}

# ingest at the west mouth, readout at the east mouth, the rest on the north
# edge around the center
set ingest [ports_matching $pnr(ingest_pins)]
set readout [ports_matching $pnr(readout_pins)]
set north {}
foreach name [ports_matching *] {
  if {$name ni $ingest && $name ni $readout} {
    lappend north $name
  }
}
if {$pnr(pin_places) eq ""} {
  set_io_pin_constraint -pin_names $ingest -region left:[channel_span u_lane0 u_lane1]
  set_io_pin_constraint -pin_names $readout -region right:[channel_span u_lane2 u_lane3]
  set_io_pin_constraint -pin_names $north -region [format "top:%.3f-%.3f" \
    [expr {$center_x - $pnr(north_half_width)}] [expr {$center_x + $pnr(north_half_width)}]]
  place_pins -hor_layers $pnr(pin_layers) -ver_layers $pnr(pin_layers_vertical) \
    -min_distance 2 -min_distance_in_tracks
} else {
  # Keep the released pins, so that the block stays a drop-in replacement
  source $pnr(pin_places)
  set unit [$block getDbUnitsPerMicron]
  set tech [[ord::get_db] getTech]
  foreach {name shape} $pin_places {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pins: $pnr(pin_places) names $name, which is no port"
    }
    lassign $shape layer x1 y1 x2 y2
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] {*}[lmap value [list $x1 $y1 $x2 $y2] \
      {expr {round($value * $unit)}}]
    $bpin setPlacementStatus FIRM
  }
  set unplaced {}
  foreach name [ports_matching *] {
    set bterm [$block findBTerm $name]
    if {[llength [$bterm getBPins]] != 1 || [[lindex [$bterm getBPins] 0] getPlacementStatus] ni {FIRM FIXED LOCKED}} {
      lappend unplaced $name
    }
  }
  if {[llength $unplaced]} {
    error "pins: [llength $unplaced] ports without a fixed place in $pnr(pin_places), such as [lrange $unplaced 0 4]"
  }
}

write_figures $reports/pins.txt [list ingest_pins [llength $ingest] \
  readout_pins [llength $readout] north_pins [llength $north]]

save_stage
