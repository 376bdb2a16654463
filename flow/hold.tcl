# Hold repair on the routed layout's extracted wires
#
# The routing stage repairs hold on the global routes, and some short paths
# lose part of that margin once the detailed routes are extracted. This stage
# extracts the routed layout, repairs the hold paths below the margin with new
# buffers in the free rows, and routes only the nets that the repair touched,
# with every other wire held as it is. A layout whose paths all keep the
# margin passes through as a copy of its database.

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/timing.tcl
source $flow_dir/held_route.tcl
open_corners
read_modes $::env(SDC) $::env(SHIFT_SDC)
set_routing_layers -signal $pnr(min_layer)-$pnr(max_layer) -clock $pnr(clock_min_layer)-$pnr(max_layer)
set block [ord::get_db_block]
set started [clock seconds]

proc progress {text} {
  puts "hold: $text ([expr {[clock seconds] - $::started}] s)"
}

# Worst hold slack over every mode and corner, in ps
proc worst_hold {} {
  set worst 1e30
  foreach scene [sta::scenes] {
    set worst [expr {min($worst, [sta::worst_slack_scene $scene min] * 1e12)}]
  }
  return $worst
}

# Place, master and orientation of every instance by name
proc instance_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# Extract the wires and hand them to the timer, with the estimates of the
# placement set up first for the nets that the repair adds
proc extract {} {
  global kit
  set spef $::env(DB_OUT).spef
  estimate_parasitics -placement
  extract_parasitics -ext_model_file $kit(platform)/rcx_patterns.rules -allow_connection_faults
  write_spef $spef
  read_spef $spef
  file delete $spef
}

# Count the new and changed instances, and any that legalization moved, and
# list their nets
proc changed_nets {block places} {
  set added 0
  set moved 0
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isFiller]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[dict exists $places $name]} {
      set now [list $master {*}[$inst getLocation] [$inst getOrient]]
      if {$now eq [dict get $places $name]} {
        continue
      }
      if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
        error "hold: fixed instance $name moved or changed"
      }
      incr moved
    } else {
      incr added
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
  set touched [lsort [dict keys $touched]]
  foreach name $touched {
    if {[[$block findNet $name] getSigType] eq "CLOCK"} {
      error "hold: the repair touched the clock net $name"
    }
  }
  return [list $added $moved $touched]
}

extract
set before [worst_hold]
progress "worst hold on the extracted wires [format %.1f $before] ps, margin $pnr(final_hold_margin) ps"
write_figures $reports/hold_before.txt [slack_figures]

set added 0
set rerouted 0
set moved 0
set rounds 0
set violations 0
if {$before < $pnr(final_hold_margin)} {
  set places [instance_places $block]
  set fill_cells [llength [lmap inst [$block getInsts] {expr {[[$inst getMaster] isFiller] ? 1 : [continue]}}]]
  remove_fillers
  progress "$fill_cells fill cells taken out"

  repair_timing -hold -hold_margin $pnr(final_hold_margin) -setup_margin $pnr(setup_margin)
  progress "worst hold after the repair, new nets estimated, [format %.1f [worst_hold]] ps"
  detailed_placement
  lassign [changed_nets $block $places] added moved touched
  progress "$added buffers added, $moved instances moved or resized, [llength $touched] nets to route"

  global_route -start_incremental
  unroute_nets $block $touched
  global_route -end_incremental

  # Move the new cells whose pins the held wires shut in, then route again.
  # The router stops at the first such pin and warns of the others.
  set shut_in {}
  while 1 {
    utl::teeStringBegin
    set failed [catch {route_touched $block $touched $reports/hold_drc.rpt hold} result]
    set said [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set names [lsort -unique [regexp -all -inline {No access point for \S+/} $said]]
    set names [lmap match $names {regsub {^No access point for (\S+)/$} $match {\1}}]
    if {$result ne "DRT-0073" || ![llength $names]} {
      error $result
    }
    set blockages {}
    foreach name $names {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [dict exists $places $name] || $name in $shut_in} {
        error "hold: cannot move $name out of the held wires"
      }
      lappend shut_in $name
      dict set spots $name [$inst getLocation]
      set box [$inst getBBox]
      lappend blockages [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    detailed_placement
    foreach blockage $blockages {
      odb::dbBlockage_destroy $blockage
    }
    foreach name $names {
      if {[[$block findInst $name] getLocation] eq [dict get $spots $name]} {
        error "hold: legalization left $name in place"
      }
    }
    lassign [changed_nets $block $places] added moved touched
    progress "moved [join $names {, }], whose pins had no access point; [llength $touched] nets to route"
    global_route -start_incremental
    unroute_nets $block $touched
    global_route -end_incremental
  }
  lassign $result rounds violations touched

  # Route the nets of any violation again from scratch. A held signal net
  # beside a new wire joins them, since its fixed shape may leave the new
  # wire no legal way past.
  set retries 0
  while {$violations && $retries < 3} {
    incr retries
    set stream [open $reports/hold_drc.rpt]
    set named [lsort -unique [regexp -all -inline {net:\S+} [read $stream]]]
    close $stream
    set named [lmap match $named {string range $match 4 end}]
    if {![llength $named]} {
      error "hold: $violations router violations that name no net"
    }
    foreach name $named {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
        error "hold: router violation on $name, which the stage may not route again"
      }
      if {$name ni $touched} {
        lappend touched $name
      }
    }
    progress "$violations router violations; routing [join $named {, }] again"
    global_route -start_incremental
    unroute_nets $block $named
    global_route -end_incremental
    lassign [route_touched $block $touched $reports/hold_drc.rpt hold] more violations touched
    incr rounds $more
  }
  if {$violations} {
    error "hold: $violations router violations left after $retries more routes"
  }
  set rerouted [llength $touched]
  set open_nets [unrouted $block $touched]
  if {[llength $open_nets]} {
    error "hold: [llength $open_nets] touched nets have no wire: [lrange $open_nets 0 9]"
  }
  progress "routed in detail in $rounds rounds, $violations violations"

  # fill the rows again and tie every supply pin
  filler_placement $pnr(fillers)
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  check_placement
  extract
}
set after [worst_hold]
progress "worst hold on the extracted wires [format %.1f $after] ps"
set antennas [check_antennas -report_file $reports/hold_antenna.rpt]
write_figures $reports/hold.txt [concat [cell_figures] [slack_figures] \
  [list hold_buffers_added $added instances_moved $moved nets_rerouted $rerouted route_rounds $rounds \
     router_violations $violations antenna_violations $antennas]]
if {$added || $moved} {
  save_stage
} else {
  file copy -force $::env(DB_IN) $::env(DB_OUT)
  puts "stage output: $::env(DB_OUT), a copy of the input"
}
