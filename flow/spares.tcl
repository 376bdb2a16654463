# Spare cell groups

set block [ord::get_db_block]
set db [ord::get_db]
set prefix $pnr(spare_prefix)

# row segments by their south edge, on one grid of sites
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set first_row [lindex [$block getRows] 0]
lassign [$first_row getOrigin] site_x row_y
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]

# fixed cells by row, and the logic that global placement left
set fixed [dict create]
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst isFixed]} {
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
      dict lappend fixed $y [list [$box xMin] [$box xMax]]
    }
  } elseif {![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
    lappend logic [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}

# Count each signal pin as logic too, since a buffer comes to every port
# with the clock tree stage.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    lappend logic [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}

# keep out of hard blockages and the fuse keep-out
set keepouts {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[info exists pnr(keepout)]} {
  set die [$block getDieArea]
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  lassign $pnr(keepout) x0 y0 x1 y1
  lappend keepouts [list [expr {$middle + [dbu $x0]}] [expr {[$die yMin] + [dbu $y0]}] \
    [expr {$middle + [dbu $x1]}] [expr {[$die yMin] + [dbu $y1]}]]
}

# Registers clocked from a port, through buffers, inverters and clock gates
proc clocked_registers {port} {
  global kit
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "spares: no net on port $port"
  }
  set registers {}
  set visit [list [$bterm getNet]]
  while {[llength $visit]} {
    set visit [lassign $visit net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp $kit(scan_pattern) $master] || [regexp $kit(flop_pattern) $master]} {
        lappend registers $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master] || [string match $kit(clock_gate_pattern) $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend visit [$output getNet]
          }
        }
      }
    }
  }
  return $registers
}

# Checks that a group's rows stand on rows, clear of fixed cells and keep-outs
proc spot_free {x y width height} {
  global rows fixed keepouts row_height
  for {set row $y} {$row < $y + $height} {incr row $row_height} {
    if {![dict exists $rows $row]} {
      return 0
    }
    set inside 0
    foreach segment [dict get $rows $row] {
      lassign $segment x0 x1
      if {$x >= $x0 && $x + $width <= $x1} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      return 0
    }
    if {[dict exists $fixed $row]} {
      foreach span [dict get $fixed $row] {
        lassign $span x0 x1
        if {$x < $x1 && $x0 < $x + $width} {
          return 0
        }
      }
    }
  }
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {$x < $x1 && $x0 < $x + $width && $y < $y1 && $y0 < $y + $height} {
      return 0
    }
  }
  return 1
}

# Lower-left corner of the free spot nearest a point, on the site and row
# grid, with its center within reach of the point; empty if none
proc find_spot {center_x center_y width height reach} {
  global site_x row_y site_width row_height
  set x [expr {$site_x + round(double($center_x - $width / 2 - $site_x) / $site_width) * $site_width}]
  set y [expr {$row_y + round(double($center_y - $height / 2 - $row_y) / $row_height) * $row_height}]
  if {[spot_free $x $y $width $height]} {
    return [list $x $y]
  }
  set candidates {}
  set x_steps [expr {$reach / $site_width}]
  set y_steps [expr {$reach / $row_height}]
  for {set j -$y_steps} {$j <= $y_steps} {incr j} {
    for {set i -$x_steps} {$i <= $x_steps} {incr i 2} {
      set dx [expr {$i * $site_width}]
      set dy [expr {$j * $row_height}]
      set distance [expr {hypot($x + $dx + $width / 2 - $center_x, $y + $dy + $height / 2 - $center_y)}]
      if {$distance <= $reach} {
        lappend candidates [list $distance [expr {$x + $dx}] [expr {$y + $dy}]]
      }
    }
  }
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate distance x y
    if {[spot_free $x $y $width $height]} {
      return [list $x $y]
    }
  }
  return {}
}

# Masters of a group's rows, from the south, and the group's width
proc group_layout {kinds_by_row} {
  global pnr db
  set layout {}
  set width 0
  foreach kinds $kinds_by_row {
    set row {}
    set row_width 0
    foreach kind $kinds {
      set master [$db findMaster [dict get $pnr(spare_masters) $kind]]
      if {$master eq "NULL"} {
        error "spares: no master [dict get $pnr(spare_masters) $kind]"
      }
      lappend row [list $kind $master]
      incr row_width [$master getWidth]
    }
    lappend layout $row
    set width [expr {max($width, $row_width)}]
  }
  return [list $layout $width]
}

set plain_rows $pnr(spare_rows)
set hclk_rows $pnr(spare_rows)
if {[info exists pnr(spare_hclk)]} {
  lappend hclk_rows $pnr(spare_hclk_row)
  set hclk_registers [clocked_registers $pnr(spare_hclk)]
} else {
  set hclk_registers {}
}

# lay the grid over the core, centered
set core [$block getCoreArea]
set pitch [dbu $pnr(spare_pitch)]
set columns [expr {[$core dx] / $pitch}]
set grid_rows [expr {[$core dy] / $pitch}]
set grid_x [expr {[$core xMin] + ([$core dx] - $columns * $pitch) / 2}]
set grid_y [expr {[$core yMin] + ([$core dy] - $grid_rows * $pitch) / 2}]

# Grid square of a point, as row and column
proc square_of {x y} {
  global grid_x grid_y pitch columns grid_rows
  set column [expr {min($columns - 1, max(0, ($x - $grid_x) / $pitch))}]
  set row [expr {min($grid_rows - 1, max(0, ($y - $grid_y) / $pitch))}]
  return [list $row $column]
}

# count the logic and the hclk registers in each square
set logic_count [dict create]
foreach point $logic {
  dict incr logic_count [square_of {*}$point]
}
set hclk_count [dict create]
foreach inst $hclk_registers {
  set box [$inst getBBox]
  dict incr hclk_count [square_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
puts "spares: $columns x $grid_rows grid at $pnr(spare_pitch) um over [llength $logic] logic cells and pins"
if {[info exists pnr(spare_hclk)]} {
  puts "spares: [llength $hclk_registers] registers on $pnr(spare_hclk)"
}

# Find a spot for each square that holds logic. A group that is blocked
# at its grid point moves at most half a pitch.
set planned {}
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set square [list $row $column]
    if {![dict exists $logic_count $square] || [dict get $logic_count $square] < $pnr(spare_min_cells)} {
      continue
    }
    set with_hclk [dict exists $hclk_count $square]
    lassign [group_layout [expr {$with_hclk ? $hclk_rows : $plain_rows}]] layout width
    set height [expr {[llength $layout] * $row_height}]
    set point_x [expr {$grid_x + $column * $pitch + $pitch / 2}]
    set point_y [expr {$grid_y + $row * $pitch + $pitch / 2}]
    set spot [find_spot $point_x $point_y $width $height [expr {$pitch / 2}]]
    if {$spot eq ""} {
      puts [format "spares: no spot within %.1f um of %.3f %.3f" [um [expr {$pitch / 2}]] [um $point_x] [um $point_y]]
      continue
    }
    lassign $spot x y
    set moved [expr {hypot($x + $width / 2 - $point_x, $y + $height / 2 - $point_y)}]
    lappend planned [list $moved $row $column $x $y $width $with_hclk $layout]
  }
}

# Keep the groups nearest their points first, and drop a moved group that
# comes within the spacing of a kept one, as two groups then serve one spot
set groups {}
foreach plan [lsort -real -index 0 $planned] {
  lassign $plan moved row column x y width
  set center_x [expr {$x + $width / 2}]
  set center_y [expr {$y + [llength [lindex $plan 7]] * $row_height / 2}]
  set name [format "%s_r%02dc%02d" $prefix $row $column]
  set near ""
  foreach group $groups {
    set distance [expr {hypot([lindex $group 1] - $center_x, [lindex $group 2] - $center_y)}]
    if {$distance < [dbu $pnr(spare_spacing)]} {
      set near [lindex $group 0]
      break
    }
  }
  if {$near ne ""} {
    puts [format "spares: %s left out, %.1f um from %s" $name [um $distance] $near]
    continue
  }
  lappend groups [list $name $center_x $center_y $plan]
}
set groups [lsort -index 0 $groups]

# Creates one spare cell, placed and fixed
proc add_spare {name master x y orient} {
  global block
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  return $inst
}

# Build each group row by row. Every spare input is tied low by the tie
# cell of its own row, or of the nearest row that has one, and the flops
# take the ungated clock at their port, so that the tree builder makes
# them leaves like any other register.
set clock_net [[$block findBTerm $pnr(spare_clock)] getNet]
set hclk_net [expr {[info exists pnr(spare_hclk)] ? [[$block findBTerm $pnr(spare_hclk)] getNet] : "NULL"}]
set cells 0
set area 0.0
set largest_move 0
set stream [open $reports/spare_groups.txt w]
puts $stream "# group row column point_x point_y center_x center_y hclk"
foreach group $groups {
  lassign $group name center_x center_y plan
  lassign $plan moved row column x y width with_hclk layout
  set largest_move [expr {max($largest_move, $moved)}]
  set serial [dict create]
  set ties {}
  set members {}
  set y_row $y
  foreach kinds $layout {
    set orient [lindex [dict get $rows $y_row] 0 2]
    set row_width 0
    foreach entry $kinds {
      incr row_width [[lindex $entry 1] getWidth]
    }
    set x_cell [expr {$x + ($width - $row_width) / 2 / $site_width * $site_width}]
    set tie ""
    set row_members {}
    foreach entry $kinds {
      lassign $entry kind master
      set index [expr {[dict exists $serial $kind] ? [dict get $serial $kind] : 0}]
      dict set serial $kind [expr {$index + 1}]
      set inst [add_spare ${name}_${kind}_$index $master $x_cell $y_row $orient]
      incr x_cell [$master getWidth]
      incr cells
      set area [expr {$area + [master_area $master]}]
      if {$kind eq "tie"} {
        set tie_net [odb::dbNet_create $block ${name}_low_$index]
        [$inst findITerm L] connect $tie_net
        set tie $tie_net
      }
      lappend row_members [list $kind $inst]
    }
    lappend ties $tie
    lappend members $row_members
    incr y_row $row_height
  }
  for {set index 0} {$index < [llength $members]} {incr index} {
    set tie ""
    foreach offset {0 1 -1 2 -2 3 -3} {
      set tie [lindex $ties [expr {$index + $offset}]]
      if {$tie ne ""} {
        break
      }
    }
    if {$tie eq ""} {
      error "spares: no tie cell for row $index of $name"
    }
    foreach member [lindex $members $index] {
      lassign $member kind inst
      foreach iterm [$inst getITerms] {
        set pin [$iterm getMTerm]
        if {[$pin getIoType] ne "INPUT" || [$pin getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$pin getSigType] eq "CLOCK"} {
          $iterm connect [expr {$kind eq "hflop" ? $hclk_net : $clock_net}]
        } else {
          $iterm connect $tie
        }
      }
      # Keep repairs off the gates and ties. Flops stay free, since the
      # tree builder stops on a register that it may not touch. A fix must
      # clear dont_touch on a spare and on its tie net before rewiring it.
      if {![regexp $kit(scan_pattern) [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
      }
    }
  }
  foreach tie $ties {
    if {$tie ne ""} {
      $tie setDoNotTouch 1
    }
  }
  puts $stream [format "%s %d %d %.3f %.3f %.3f %.3f %d" $name $row $column \
    [um [expr {$grid_x + $column * $pitch + $pitch / 2}]] [um [expr {$grid_y + $row * $pitch + $pitch / 2}]] \
    [um $center_x] [um $center_y] $with_hclk]
}
close $stream

# tie the supply pins of the new cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set hclk_groups [llength [lsearch -all -index {3 6} $groups 1]]
puts "spares: [llength $groups] groups of which $hclk_groups hold flops on the second clock, $cells cells"
write_figures $reports/spares.txt [list spare_groups [llength $groups] spare_hclk_groups $hclk_groups \
  spare_cells $cells spare_area_um2 [format %.1f $area] spare_largest_move_um [format %.2f [um $largest_move]]]
