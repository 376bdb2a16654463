# Lane macro placement

source [file join [file dirname [info script]] .. common.tcl]
open_stage
set core [[ord::get_db_block] getCoreArea]
set x0 [um [$core xMin]]
set y0 [um [$core yMin]]
set x1 [um [$core xMax]]
set y1 [um [$core yMax]]
set site 0.054

# find the pair of each role
foreach {role master pattern} $pnr(macro_roles) {
  set pair {}
  foreach name [instances_of $master] {
    if {[string match $pattern $name]} {
      lappend pair $name
    }
  }
  if {[llength $pair] != 2} {
    error "macros: expected two $master for $role, found [llength $pair]: $pair"
  }
  set macros($role) $pair
}

# share the width left by the macros and the gaps among the channels
set widths 0.0
foreach column $pnr(macro_columns) {
  set width 0.0
  foreach role $column {
    set width [expr {max($width, [lindex [size_of [lindex $macros($role) 0]] 0])}]
  }
  set column_width($column) $width
  set widths [expr {$widths + 2 * $width}]
}
set count [llength $pnr(macro_columns)]
set gaps [expr {($count - 1) * $pnr(macro_halo)}]
set channel [snap_down [expr {($x1 - $x0 - $widths - $gaps - 2 * $count * $site) / $count}] $site]
if {$channel < $pnr(macro_channel)} {
  error [format "macros: channels of %.2f um, %.2f needed" $channel $pnr(macro_channel)]
}

# Stacks the first or second macro of each role from the north edge at x,
# and returns the stack's bottom edge
proc place_stack {column index x orient} {
  global macros y1 x0 site pnr
  set y $y1
  foreach role $column {
    set name [lindex $macros($role) $index]
    lassign [size_of $name] width height
    place_instance $name [expr {$x0 + [snap_up [expr {$x - $x0}] $site]}] [expr {$y - $height}] $orient
    align_pins_to_tracks $name M4 down
    set bottom [lindex [outline $name] 1]
    set y [expr {$bottom - $pnr(macro_halo)}]
  }
  return $bottom
}

# Place each pair: the first faces east, the second faces it across a channel.
# Keep stacked memories and the backs of neighbouring pairs a halo apart.
# Abutted, they end up 0.01 to 0.03 um apart once snapped to the sites and
# the M4 tracks, closer than the spacing of their M1 to M4 obstructions and
# supply bars, which no route can mend.
set x $x0
set column_bottom {}
foreach column $pnr(macro_columns) {
  set bottom [place_stack $column 0 $x MY]
  set x [expr {$x + $column_width($column) + $channel}]
  set bottom [expr {min($bottom, [place_stack $column 1 $x R0])}]
  lappend column_bottom $bottom
  set east [tcl::mathfunc::max {*}[lmap role $column {lindex [outline [lindex $macros($role) 1]] 2}]]
  set x [expr {$east + $pnr(macro_halo)}]
}
if {$east > $x1} {
  error [format "macros: the last pair ends %.3f um past the core" [expr {$east - $x1}]]
}

# thin out the pin channels, so that they keep room for the macros' own
# interface logic and hold buffers, and the multipliers settle below them
foreach column $pnr(macro_columns) bottom $column_bottom {
  lassign $macros([lindex $column 0]) first second
  set blockage [odb::dbBlockage_create [ord::get_db_block] [dbu [lindex [outline $first] 2]] \
    [dbu $bottom] [dbu [lindex [outline $second] 0]] [dbu $y1]]
  $blockage setMaxDensity $pnr(channel_density)
}

# report the placement
set figures {}
foreach name [block_instances] {
  set inst [[ord::get_db_block] findInst $name]
  lappend figures $name [format "%s %s at %.3f %.3f" [[$inst getMaster] getName] \
    [$inst getOrient] {*}[lrange [outline $name] 0 1]]
}
lappend figures channel_um [format %.3f $channel]
lappend figures lowest_macro_edge_um [format %.3f [expr {[tcl::mathfunc::min {*}$column_bottom] - $y0}]]
write_figures $reports/macros.txt $figures

save_stage
