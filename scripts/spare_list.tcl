# Spare group list

source [file join [file dirname [info script]] .. flow common.tcl]
read_db $::env(DB_IN)
set block [ord::get_db_block]
set prefix $pnr(spare_prefix)
set tie_master [dict get $pnr(spare_masters) tie]

# read the groups that placement made
if {![file readable $::env(SPARE_PLAN)]} {
  error "spares: no plan $::env(SPARE_PLAN)"
}
set plan [dict create]
set stream [open $::env(SPARE_PLAN)]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  lassign $line name row column point_x point_y center_x center_y hclk
  dict set plan $name $hclk
}
close $stream
if {[dict size $plan] == 0} {
  error "spares: the plan $::env(SPARE_PLAN) names no group"
}
puts "spares: [dict size $plan] groups planned"

# Cells that a group holds, by kind and index, with their masters
proc expected_cells {hclk} {
  global pnr
  set rows $pnr(spare_rows)
  if {$hclk} {
    lappend rows $pnr(spare_hclk_row)
  }
  set cells [dict create]
  set serial [dict create]
  foreach kinds $rows {
    foreach kind $kinds {
      set index [expr {[dict exists $serial $kind] ? [dict get $serial $kind] : 0}]
      dict set serial $kind [expr {$index + 1}]
      dict set cells ${kind}_$index [dict get $pnr(spare_masters) $kind]
    }
  }
  return $cells
}

# Port of the clock that drives a net through buffers and inverters alone,
# or an empty string where a gate or nothing drives it
proc clock_port {net} {
  while 1 {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
}

# sort the cells into spare groups and logic
set members [dict create]
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp "^(${prefix}_r\\d+c\\d+)_(\[a-z0-9\]+_\\d+)$" [$inst getName] -> group cell]} {
    dict set members $group $cell $inst
  } elseif {![$master isBlock] && ![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
    set box [$inst getBBox]
    lappend logic [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}

# check each group against the plan, and list its free cells
set faults {}
set lines {}
set centers {}
set free 0
set cells 0
set area 0.0
foreach group [lsort [dict keys $members]] {
  if {![dict exists $plan $group]} {
    lappend faults "$group is not in the plan"
  }
}
foreach group [lsort [dict keys $plan]] {
  if {![dict exists $members $group]} {
    lappend faults "$group is missing"
    continue
  }
  set found [dict get $members $group]
  set x0 1e30
  set y0 1e30
  set x1 -1e30
  set y1 -1e30
  set group_lines {}
  dict for {cell master} [expected_cells [dict get $plan $group]] {
    if {![dict exists $found $cell]} {
      lappend faults "$group has no $cell"
      continue
    }
    set inst [dict get $found $cell]
    set name [$inst getName]
    if {[[$inst getMaster] getName] ne $master} {
      lappend faults "$name is a [[$inst getMaster] getName], not a $master"
    }
    if {![$inst isPlaced]} {
      lappend faults "$name is not placed"
    }
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
    incr cells
    set area [expr {$area + [master_area [$inst getMaster]]}]

    # a cell whose output drives a net is in use, and its inputs may come
    # from anywhere; a free one takes a tie on every input and the ungated
    # clock on its clock pin
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && $master ne $tie_master} {
        set used 1
      }
    }
    foreach iterm [$inst getITerms] {
      set pin [$iterm getMTerm]
      if {[$pin getIoType] ne "INPUT" || [$pin getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set driver ""
      if {$net ne "NULL"} {
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driver [$other getInst]
          }
        }
      }
      if {$net eq "NULL" || ($driver eq "" && [llength [$net getBTerms]] == 0)} {
        lappend faults "$name/[$pin getName] is floating"
      } elseif {$used} {
        continue
      } elseif {[$pin getSigType] eq "CLOCK"} {
        set wanted [expr {[string match hflop_* $cell] ? $pnr(spare_hclk) : $pnr(spare_clock)}]
        if {[clock_port $net] ne $wanted} {
          lappend faults "$name/[$pin getName] is not on the ungated $wanted"
        }
      } elseif {$driver eq "" || [[$driver getMaster] getName] ne $tie_master} {
        lappend faults "$name/[$pin getName] of a free cell is not tied"
      }
    }
    if {!$used && $master ne $tie_master} {
      lappend group_lines [list $name $master]
      incr free
    }
  }
  set center [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  lappend centers $center
  foreach entry $group_lines {
    lappend lines [format "%s %.3f %.3f %s %s" $group [um [lindex $center 0]] [um [lindex $center 1]] {*}$entry]
  }
}

# find the logic cell farthest from a group center
set farthest 0.0
foreach point $logic {
  lassign $point x y
  set nearest 1e30
  foreach center $centers {
    set nearest [expr {min($nearest, hypot($x - [lindex $center 0], $y - [lindex $center 1]))}]
  }
  set farthest [expr {max($farthest, $nearest)}]
}

if {[llength $faults]} {
  foreach fault [lrange $faults 0 19] {
    puts "spares: $fault"
  }
  error "spares: [llength $faults] faults in the spare groups of $design"
}

set summary [format "%d groups, %d cells of %.1f um2, %d free; farthest logic cell %.1f um from a group center" \
  [dict size $plan] $cells $area $free [um $farthest]]
set stream [open $::env(SPARES_OUT) w]
puts $stream "# $design spare groups: $summary"
puts $stream "# group center_x center_y cell master"
foreach line $lines {
  puts $stream $line
}
close $stream
puts "spares: $summary"
puts "spares: list in $::env(SPARES_OUT)"
