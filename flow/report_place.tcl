# Placed timing report

source [file join [file dirname [info script]] common.tcl]
open_stage
read_constraints $::env(SDC)
set_routing_layers -signal $pnr(min_layer)-$pnr(max_layer)
estimate_parasitics -placement

# report setup at the slow corner
set report $reports/placed_timing.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -digits 1 > $report
report_tns -digits 1 >> $report
report_wns -digits 1 >> $report
set worst [expr {[sta::worst_slack_cmd max] * 1e12}]
set total [expr {[sta::total_negative_slack_cmd max] * 1e12}]

# count the multiplier cells that sit in front of memory pins, which face
# west unless the memory is mirrored
set fronts {}
foreach master $pnr(macro_masters) {
  foreach name [instances_of $master] {
    lassign [outline $name] x0 y0 x1 y1
    if {[[[ord::get_db_block] findInst $name] getOrient] in {MY R180}} {
      lappend fronts [list $x1 $y0 [expr {$x1 + $pnr(macro_channel)}] $y1]
    } else {
      lappend fronts [list [expr {$x0 - $pnr(macro_channel)}] $y0 $x0 $y1]
    }
  }
}
set multipliers 0
set in_front 0
foreach inst [[ord::get_db_block] getInsts] {
  set hit 0
  foreach pattern $pnr(multiplier_patterns) {
    if {[string match $pattern [$inst getName]]} {
      set hit 1
    }
  }
  if {!$hit} {
    continue
  }
  incr multipliers
  lassign [$inst getLocation] x y
  set x [um $x]
  set y [um $y]
  foreach front $fronts {
    lassign $front front_x0 front_y0 front_x1 front_y1
    if {$x >= $front_x0 && $x < $front_x1 && $y >= $front_y0 && $y < $front_y1} {
      incr in_front
      break
    }
  }
}

write_figures $reports/placed_timing.txt [list \
  setup_wns_ps [format %.1f [expr {min(0.0, $worst)}]] \
  setup_worst_slack_ps [format %.1f $worst] \
  setup_tns_ps [format %.1f $total] \
  multiplier_cells $multipliers \
  multiplier_cells_at_macro_pins $in_front]
