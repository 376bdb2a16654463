# Top lane and fold bank placement

source [file join [file dirname [info script]] .. common.tcl]
open_stage
set block [ord::get_db_block]
set core [$block getCoreArea]
set x0 [um [$core xMin]]
set y0 [um [$core yMin]]
set x1 [um [$core xMax]]
set y1 [um [$core yMax]]
set die [$block getDieArea]
set center_y [um [expr {([$die yMin] + [$die yMax]) / 2}]]
set site 0.054

# place the lanes in the corners around the channel; the step onto the pin
# tracks can widen the channel by up to two track periods
set step 0.192
foreach {name where} $pnr(lanes) {
  lassign $where side row orient
  lassign [size_of $name] width height
  if {$side eq "west"} {
    set x $x0
  } else {
    set x [expr {$x0 + [snap_down [expr {$x1 - $width - $x0}] $site]}]
  }
  if {$row eq "north"} {
    place_instance $name $x [expr {$center_y + $pnr(channel) / 2 - $step}] $orient
    align_pins_to_tracks $name $pnr(lane_pin_layers) up
  } else {
    place_instance $name $x [expr {$center_y - $pnr(channel) / 2 + $step - $height}] $orient
    align_pins_to_tracks $name $pnr(lane_pin_layers) down
  }
  lassign [outline $name] lane_x0 lane_y0 lane_x1 lane_y1
  if {$lane_y0 < $y0 || $lane_y1 > $y1} {
    error "macros: $name does not fit in the core"
  }
  set lane($side,$row) [outline $name]
}

# check the plain channels between the lanes of each side
foreach side {west east} {
  set gap [expr {[lindex $lane($side,north) 1] - [lindex $lane($side,south) 3]}]
  if {$gap > $pnr(channel) || $gap <= 0} {
    error [format "macros: %s channel of %.3f um" $side $gap]
  }
  set channel($side) $gap
}

# share the column between two bank pairs and their channels
set banks [instances_of [lindex $pnr(macro_masters) 0]]
if {[llength $banks] != 2 * [llength $pnr(bank_rows)]} {
  error "macros: expected [expr {2 * [llength $pnr(bank_rows)]}] fold banks, found [llength $banks]"
}
lassign [size_of [lindex $banks 0]] bank_width bank_height
set column_x0 [expr {[lindex $lane(west,north) 2] + $pnr(lane_gap)}]
set column_x1 [expr {[lindex $lane(east,north) 0] - $pnr(lane_gap)}]
set bank_channel [snap_down [expr {($column_x1 - $column_x0 - 4 * $bank_width - $pnr(macro_halo)) / 2}] $site]
if {$bank_channel < $pnr(macro_channel)} {
  error [format "macros: fold bank channels of %.2f um, %.2f needed" $bank_channel $pnr(macro_channel)]
}

# Place the banks in four columns, the backs of the two middle ones a halo
# apart, so that their obstructions keep the spacing rule after snapping
set bank_x(west,first) [expr {$x0 + [snap_up [expr {$column_x0 - $x0}] $site]}]
set bank_x(west,second) [expr {$x0 + [snap_up [expr {$bank_x(west,first) + $bank_width + $bank_channel - $x0}] $site]}]
set bank_x(east,first) [expr {$x0 + [snap_up [expr {$bank_x(west,second) + $bank_width + $pnr(macro_halo) - $x0}] $site]}]
set bank_x(east,second) [expr {$x0 + [snap_up [expr {$bank_x(east,first) + $bank_width + $bank_channel - $x0}] $site]}]
if {$bank_x(east,second) + $bank_width > $column_x1 + 1e-6} {
  error [format "macros: fold banks end at %.3f um, past the column's edge at %.3f" \
    [expr {$bank_x(east,second) + $bank_width}] $column_x1]
}

# place each beam's pair at its end of the column, facing across a channel
foreach row $pnr(bank_rows) side $pnr(bank_sides) {first second} $banks {
  if {$row eq "north"} {
    set y [expr {$y1 - $bank_height}]
    set direction down
  } else {
    set y $y0
    set direction up
  }
  place_instance $first $bank_x($side,first) $y MY
  align_pins_to_tracks $first M4 $direction
  place_instance $second $bank_x($side,second) $y R0
  align_pins_to_tracks $second M4 $direction
}

# report the placement
set figures {}
foreach name [block_instances] {
  set inst [$block findInst $name]
  lappend figures $name [format "%s %s at %.3f %.3f" [[$inst getMaster] getName] \
    [$inst getOrient] {*}[lrange [outline $name] 0 1]]
}
lappend figures west_channel_um [format %.3f $channel(west)]
lappend figures east_channel_um [format %.3f $channel(east)]
lappend figures column_um [format %.3f [expr {$column_x1 - $column_x0 + 2 * $pnr(lane_gap)}]]
lappend figures bank_channel_um [format %.3f $bank_channel]
write_figures $reports/macros.txt $figures

save_stage
