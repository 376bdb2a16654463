# Timing of the stages after placement

# Timing views of one corner
proc corner_libraries {corner} {
  global pnr
  set libs [kit_liberty $corner]
  foreach master $pnr(macro_masters) {
    lappend libs [lindex [kit_macro_views $master] 1]
  }
  return [concat $libs [block_views $corner]]
}

# Reads the views of each corner into a timing corner of its own
proc read_corners {corners} {
  global kit
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libraries $corner] {
      read_liberty -corner $corner $lib
    }
  }
  set_dont_use $kit(dont_use)
}

proc open_corners {{corners {slow fast}}} {
  read_corners $corners
  read_db $::env(DB_IN)
  puts "stage input: $::env(DB_IN)"
}

# Reads the constraints as they stand behind a built tree, whose port
# budgets count from the registers' mean clock arrival
proc read_tree_constraints {sdc {variation 1}} {
  set ::clock_tree_built 1
  read_constraints $sdc $variation
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer $::pnr(clock_layer)
}

# Reads the functional and the shift constraints as two modes, each timed at
# every corner, so that repairs also see the scan and reset paths that only
# the shift mode times
proc read_modes {func_sdc shift_sdc} {
  set corners [lmap scene [sta::scenes] {$scene name}]
  set_mode func
  read_tree_constraints $func_sdc
  read_sdc -mode shift $shift_sdc
  foreach corner $corners {
    define_scene ${corner}_shift -mode shift -liberty [corner_libraries $corner]
  }
  set_mode shift
  set_propagated_clock [all_clocks]
  set_mode func
}

# Writes the worst setup and hold paths of every mode and corner to a file
proc report_paths {file} {
  set stream [open $file w]
  close $stream
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    report_checks -scenes $scene -path_delay min_max -group_path_count 5 \
      -fields {slew cap fanout} -digits 1 >> $file
  }
}

# Setup and hold slack of every mode and corner, in ps
proc slack_figures {} {
  set figures {}
  foreach corner [lmap scene [sta::scenes] {$scene name}] {
    set scene [sta::find_scene $corner]
    foreach side {max min} check {setup hold} {
      set worst [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
      set total [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]
      lappend figures ${check}_wns_${corner}_ps [format %.1f [expr {min(0.0, $worst)}]] \
        ${check}_worst_${corner}_ps [format %.1f $worst] \
        ${check}_tns_${corner}_ps [format %.1f $total]
    }
  }
  return $figures
}

# Cell count and area without fill, and the share of threshold flavors
proc cell_figures {} {
  set count 0
  set area 0.0
  set slvt 0
  set buffers 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    incr count
    set area [expr {$area + [master_area $master]}]
    set name [$master getName]
    if {[string match *_SL $name]} {
      incr slvt
    }
    if {[regexp {^(BUF|HB)} $name]} {
      incr buffers
    }
  }
  return [list cells $count cell_area_um2 [format %.1f $area] buffers $buffers \
    slvt_share_pct [format %.1f [expr {$count ? 100.0 * $slvt / $count : 0}]]]
}

# Clock arrival at the register clock pins of each clock in ps, late at the
# slow corner and early at the fast one
proc clock_figures {} {
  set figures {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set late {}
    set early {}
    foreach pin [all_registers -clock $name -clock_pins] {
      if {[get_property [get_cells -of_objects $pin] is_macro]} {
        continue
      }
      lappend late [get_property $pin arrival_max_rise]
      lappend early [get_property $pin arrival_min_rise]
    }
    if {![llength $late]} {
      continue
    }
    foreach corner {slow fast} values [list $late $early] {
      set first [tcl::mathfunc::min {*}$values]
      set last [tcl::mathfunc::max {*}$values]
      lappend figures clock_${name}_${corner}_ps [format "%.1f to %.1f" $first $last] \
        clock_${name}_${corner}_skew_ps [format %.1f [expr {$last - $first}]]
    }
  }
  return $figures
}
