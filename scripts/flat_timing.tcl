# Flat timing across the levels

set root [file normalize [file join [file dirname [info script]] ..]]
set corner $::env(CORNER)
set mode $::env(MODE)
set report $::env(REPORT)
set paths [file rootname $report].rpt
set clocks [file rootname $report].clock
set lane_dir [expr {[info exists ::env(LANE_FINAL)] ? $::env(LANE_FINAL) : "$root/build/cdd_lane/final"}]
set top_dir [expr {[info exists ::env(TOP_FINAL)] ? $::env(TOP_FINAL) : "$root/build/cdd_top/final"}]
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
set started [clock seconds]
file delete -force $report $paths $clocks

# Ends the session with the reason as its report, so that make fails
proc give_up {reason} {
  global report corner mode
  set stream [open $report w]
  puts $stream "$corner $mode: FAIL, $reason"
  close $stream
  puts "flat timing: $corner $mode: FAIL, $reason"
  exit 1
}

proc progress {text} {
  puts "flat timing: $text ([expr {[clock seconds] - $::started}] s)"
}

# Last number that a report command prints, in ps
proc reported {command} {
  with_output_to_variable text $command
  if {![regexp {(-?[0-9]+\.?[0-9]*)\s*$} $text -> value]} {
    give_up "no number in the output of '$command': [string trim $text]"
  }
  return $value
}

# Worst slack of the paths through some pins, or nothing without a path
proc worst_through {side pins} {
  with_output_to_variable text [list report_checks -path_delay $side -through $pins -format end -digits 2]
  set worst ""
  foreach {match slack} [regexp -all -inline {(-?[0-9]+\.[0-9]+) \((?:MET|VIOLATED)\)} $text] {
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

if {[catch {

  # check the inputs
  if {$corner ni {slow fast}} {
    give_up "corner $corner is neither slow nor fast"
  }
  set sdc $root/constraints/cdd_top.$mode.sdc
  foreach file [list $lane_dir/cdd_lane.v $lane_dir/cdd_lane.spef $top_dir/cdd_top.v $top_dir/cdd_top.spef $sdc] {
    if {![file readable $file] || [file size $file] == 0} {
      give_up "cannot read $file"
    }
  }
  progress "$corner corner, $mode mode"

  # collect the memories of both levels, with the layout settings' own paths
  set flow_dir $root/flow
  source $root/flow/asap7.tcl
  set masters {}
  foreach level {lane top} {
    source $root/flow/$level/settings.tcl
    foreach master $pnr(macro_masters) {
      if {$master ni $masters} {
        lappend masters $master
      }
    }
  }

  # read the physical views where the tool keeps a layout database
  if {[info commands read_lef] ne ""} {
    read_lef $kit(tech_lef)
    foreach lef $kit(cell_lefs) {
      read_lef $lef
    }
    foreach master $masters {
      read_lef [lindex [kit_macro_views $master] 0]
    }
  }

  # read the timing views of this corner
  foreach lib [kit_liberty $corner] {
    read_liberty $lib
  }
  foreach master $masters {
    read_liberty [lindex [kit_macro_views $master] 1]
  }
  progress "views read"

  # link the top over the lane's netlist
  read_verilog $lane_dir/cdd_lane.v
  read_verilog $top_dir/cdd_top.v
  # A layout database must keep the hierarchy for read_spef -path.
  if {[info commands ord::get_db] ne ""} {
    link_design -hier cdd_top
  } else {
    link_design cdd_top
  }
  foreach lane $lanes {
    if {[llength [get_cells -quiet $lane/*]] == 0} {
      give_up "$lane is not linked to the lane netlist"
    }
  }

  # check that every cell is bound to a Liberty view
  # Decaps have no Liberty view and carry no signal, so only they may stay unbound.
  set leaves [get_cells -hierarchical * -filter "is_hierarchical == 0"]
  if {[llength $leaves] == 0} {
    give_up "the linked design has no cells"
  }
  set unbound {}
  foreach cell $leaves {
    if {[get_property $cell liberty_cell] eq ""} {
      dict incr unbound [get_property $cell ref_name]
    }
  }
  foreach master [dict keys $unbound] {
    foreach pattern $pnr(fillers) {
      if {[string match $pattern $master]} {
        dict unset unbound $master
        break
      }
    }
  }
  if {[dict size $unbound]} {
    give_up "cells without a Liberty view: $unbound"
  }
  progress "linked [llength $leaves] instances"

  # read the parasitics of every lane copy and of the top
  foreach lane $lanes {
    read_spef -path $lane $lane_dir/cdd_lane.spef
  }
  read_spef $top_dir/cdd_top.spef

  # count the drivers without parasitics, in whole or in part
  # A driver whose net has no other pin has no wire to annotate, so it is only counted.
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found ([0-9]+) unannotated} $text -> listed]
      || ![regexp {Found ([0-9]+) partially unannotated} $text -> partial]} {
    give_up "unreadable parasitic annotation report"
  }
  if {$partial > 0} {
    give_up "$partial drivers reach some of their loads without parasitics"
  }
  set unannotated {}
  set dangling 0
  foreach line [split $text \n] {
    if {![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    set net [get_nets -of_objects [get_pins $name]]
    if {[llength [get_pins -of_objects $net]] > 1} {
      lappend unannotated $name
    } else {
      incr dangling
    }
  }
  if {[llength $unannotated] + $dangling != $listed} {
    give_up "parasitic annotation lists $listed drivers, [expr {[llength $unannotated] + $dangling}] read"
  }
  if {[llength $unannotated]} {
    give_up "[llength $unannotated] driven nets without parasitics, such as [lrange $unannotated 0 4]"
  }
  progress "parasitics read, $dangling drivers without a load"

  # constrain the design as built, with propagated clocks
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  progress "constraints read"

  # measure setup and hold
  set lines [list "$corner $mode ([llength $leaves] instances, $dangling drivers without a load)"]
  lappend lines [format "  %-6s %10s %10s %10s" check "WNS ps" "TNS ps" "worst ps"]
  set failed 0
  foreach side {max min} check {setup hold} {
    set wns [reported [list report_wns -$side -digits 2]]
    set tns [reported [list report_tns -$side -digits 2]]
    set worst [reported [list report_worst_slack -$side -digits 2]]
    if {$worst < 0} {
      set failed 1
    }
    lappend lines [format "  %-6s %10.2f %10.2f %10.2f" $check $wns $tns $worst]
  }
  progress "slack measured"

  # measure the paths between each lane and the top
  lappend lines "  lane boundary, worst slack in ps"
  foreach lane $lanes {
    set boundary [get_pins $lane/*]
    set setup [worst_through max $boundary]
    set hold [worst_through min $boundary]
    if {$setup eq "" || $hold eq ""} {
      give_up "no timed path crosses the boundary of $lane"
    }
    if {$setup < 0 || $hold < 0} {
      set failed 1
    }
    lappend lines [format "    %-8s setup %8.2f  hold %8.2f" $lane $setup $hold]
  }
  progress "lane boundaries measured"

  # measure the paths from each reset synchronizer to the ports it holds at once
  set reset_paths {}
  lappend lines "  reset to port, worst slack in ps"
  foreach {reset ports} {
    u_core_reset {ingest0_ready ingest1_ready ingest2_ready ingest3_ready readout_valid}
    u_fabric_reset {ahb_hreadyout ahb_hresp}
  } {
    set through [get_pins -quiet $reset.u_bypass.u_select/Y]
    if {[llength $through] != 1} {
      give_up "no output pin of the $reset synchronizer's mux"
    }
    foreach port $ports {
      with_output_to_variable text [list report_checks -path_delay max -through $through -to [get_ports $port] \
        -format end -digits 2]
      set setup [lindex [regexp -inline {(-?[0-9]+\.[0-9]+) \((?:MET|VIOLATED)\)} $text] 1]
      with_output_to_variable text [list report_checks -path_delay min -through $through -to [get_ports $port] \
        -format end -digits 2]
      set hold [lindex [regexp -inline {(-?[0-9]+\.[0-9]+) \((?:MET|VIOLATED)\)} $text] 1]
      if {$setup eq "" || $hold eq ""} {
        give_up "no timed path from the $reset synchronizer to $port"
      }
      if {$setup < 0 || $hold < 0} {
        set failed 1
      }
      lappend lines [format "    %-14s %-14s setup %8.2f  hold %8.2f" $reset $port $setup $hold]
      lappend reset_paths $through $port
    }
  }
  progress "reset paths to the ports measured"

  # list the worst endpoints
  foreach side {max min} check {setup hold} {
    with_output_to_variable text [list report_checks -path_delay $side -group_path_count 5 -format end -digits 2]
    lappend lines "  worst $check endpoints" {*}[lmap line [split [string trim $text] \n] {string cat "    " $line}]
  }

  # write the worst paths in full
  report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 2 > $paths
  report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 2 >> $paths
  foreach lane $lanes {
    report_checks -path_delay max -through [get_pins $lane/*] -digits 2 >> $paths
    report_checks -path_delay min -through [get_pins $lane/*] -digits 2 >> $paths
  }
  foreach {through port} $reset_paths {
    report_checks -path_delay max -through $through -to [get_ports $port] -digits 2 >> $paths
    report_checks -path_delay min -through $through -to [get_ports $port] -digits 2 >> $paths
  }

  # measure the clock skew and the arrival at the registers of each level
  set figures {}
  foreach check {setup hold} {
    with_output_to_variable text [list report_clock_skew -$check -digits 2]
    foreach line [split $text \n] {
      regexp {^Clock (\S+)} $line -> name
      if {[regexp "^\\s*(-?\[0-9.\]+) $check skew" $line -> skew]} {
        lappend figures "skew $name $check $skew"
        lappend lines [format "  %s skew of %s: %.2f ps" $check $name $skew]
      }
    }
  }
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set early {}
    set late {}
    foreach pin [all_registers -clock $name -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_macro] || [get_property $cell ref_name] in $masters} {
        continue
      }
      set level [lindex [split [get_full_name $pin] /] 0]
      if {$level ni $lanes} {
        set level top
      }
      dict lappend early $level [get_property $pin arrival_min_rise]
      dict lappend late $level [get_property $pin arrival_max_rise]
      dict lappend early all [get_property $pin arrival_min_rise]
      dict lappend late all [get_property $pin arrival_max_rise]
    }
    foreach level [dict keys $late] {
      set low [tcl::mathfunc::min {*}[dict get $early $level]]
      set high [tcl::mathfunc::max {*}[dict get $late $level]]
      lappend figures [format "arrival %s %s %.2f %.2f %d" $name $level $low $high [llength [dict get $late $level]]]
      lappend lines [format "  %s arrival at %s registers: %.2f to %.2f ps" $name $level $low $high]
    }
  }
  set stream [open $clocks w]
  puts $stream [join $figures \n]
  close $stream

  # write the summary
  lappend lines "  [expr {$failed ? "FAIL, negative slack" : "PASS"}]"
  set stream [open $report w]
  puts $stream [join $lines \n]
  close $stream
  puts [join $lines \n]
  progress "done"
  exit $failed

} message]} {
  give_up "session error, $message (see the log)"
}
