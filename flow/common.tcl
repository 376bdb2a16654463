# Layout stage set-up

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/asap7.tcl
source $::env(SETTINGS)
set design $::env(DESIGN)
set reports $::env(REPORTS)
file mkdir $reports

# Reads the technology, the cells and the macros of this level
proc read_physical {} {
  global kit pnr
  read_lef $kit(tech_lef)
  foreach lef $kit(cell_lefs) {
    read_lef $lef
  }
  foreach master $pnr(macro_masters) {
    read_lef [lindex [kit_macro_views $master] 0]
  }
  foreach lef [block_views lef] {
    read_lef $lef
  }
}

# Reads the timing views of one corner
proc read_timing_views {corner} {
  global kit pnr
  foreach lib [kit_liberty $corner] {
    read_liberty $lib
  }
  foreach master $pnr(macro_masters) {
    read_liberty [lindex [kit_macro_views $master] 1]
  }
  foreach lib [block_views $corner] {
    read_liberty $lib
  }
  set_dont_use $kit(dont_use)
}

# Views of the hardened blocks that this level places
proc block_views {kind} {
  if {![info exists ::env(BLOCK_VIEWS)] || $::env(BLOCK_VIEWS) eq ""} {
    return {}
  }
  set files {}
  foreach block $::pnr(blocks) {
    if {$kind eq "lef"} {
      lappend files $::env(BLOCK_VIEWS)/$block.lef
    } else {
      lappend files $::env(BLOCK_VIEWS)/${block}_$kind.lib
    }
  }
  return $files
}

proc open_stage {{corner slow}} {
  read_timing_views $corner
  read_db $::env(DB_IN)
  puts "stage input: $::env(DB_IN)"
}

proc save_stage {} {
  write_db $::env(DB_OUT)
  puts "stage output: $::env(DB_OUT)"
}

# Reads the constraints, which carry the on-chip variation, and the wire
# estimates; views drop the variation, which the next level applies
proc read_constraints {sdc {variation 1}} {
  global kit
  read_sdc $sdc
  source $kit(rc_script)
  if {!$variation} {
    unset_timing_derate
  }
}

# Unit conversion
proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# Block instances of the design, in natural order of their names
proc block_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# Places an instance with the lower-left corner of its outline at x y
proc place_instance {name x y orient} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  return $inst
}

proc size_of {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}

proc outline {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Moves an instance up or down by the least step that puts its signal pins
# on the horizontal tracks of the given layers
proc align_pins_to_tracks {name layers direction} {
  global kit
  set inst [[ord::get_db_block] findInst $name]
  set centers {}
  foreach layer $layers {
    lassign [dict get $kit(tracks) $layer] x_offset x_pitch y_offset y_pitch
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
      if {[[$shape getTechLayer] getName] ne $layer} {
        continue
      }
      set box [$iterm getBBox]
      lappend centers [list [expr {([$box yMin] + [$box yMax]) / 2}] \
        [dbu $y_offset] [dbu $y_pitch]]
      break
    }
  }
  set step [expr {$direction eq "up" ? 1 : -1}]
  for {set shift 0} {abs($shift) < [dbu 1.0]} {incr shift $step} {
    set fits 1
    foreach center $centers {
      lassign $center y offset pitch
      if {($y + $shift - $offset) % $pitch != 0} {
        set fits 0
        break
      }
    }
    if {$fits} {
      set status [$inst getPlacementStatus]
      $inst setPlacementStatus PLACED
      set location [$inst getLocation]
      $inst setLocation [lindex $location 0] [expr {[lindex $location 1] + $shift}]
      $inst setPlacementStatus $status
      return [um $shift]
    }
  }
  error "$name: no shift puts its pins on the $layers tracks"
}

# Scan twin of a plain flop master, or nothing
proc scan_twin {master} {
  global kit
  if {![regexp {^([^_]+)(_.*)$} $master -> base suffix]} {
    return ""
  }
  if {[dict exists $kit(scan_twins) $base]} {
    return [dict get $kit(scan_twins) $base]$suffix
  }
  return ""
}

proc master_area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# Writes figures as name value lines, also to the log
proc write_figures {file figures} {
  set stream [open $file w]
  foreach {name value} $figures {
    puts $stream "$name $value"
    puts [format "  %-24s %s" $name $value]
  }
  close $stream
}
