# Memory clock lead and gate slew

source [file join [file dirname [info script]] .. flow common.tcl]
source $flow_dir/timing.tcl
set corner $::env(CORNER)
set out $::env(LEAD_OUT)
file mkdir $out

# Sign-off holds only register clock pins to 60 ps of slew at the typical
# corner, so the memories' clock gates and clock pins are held to that
# limit here.
set slew_limit 60.0

# Skew meets the hold time of the memory pins only where every memory leads
# its registers alike, so the leads at the slow corner may spread this far.
set spread_limit 15.0

# time one corner on extracted wires where given
open_stage $corner
read_tree_constraints $::env(SDC)
if {[info exists ::env(SPEF_IN)] && $::env(SPEF_IN) ne ""} {
  read_spef $::env(SPEF_IN)
  set wires extracted
} else {
  set_routing_layers -signal $pnr(min_layer)-$pnr(max_layer)
  estimate_parasitics -placement
  set wires placement
}
set block [ord::get_db_block]
puts "memory clock: [$block getName] at the $corner corner on $wires wires"

proc ps {value} {
  return [expr {$value eq "" ? "" : double($value)}]
}

proc worst_slew {pin} {
  return [expr {max([ps [get_property $pin slew_max_rise]], [ps [get_property $pin slew_max_fall]])}]
}

# Find the flops' mean late arrival of each clock. The timer does not take
# the memories for macros, so they are left out by master.
set mean [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set arrivals {}
  foreach pin [all_registers -clock $name -clock_pins -edge_triggered] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in [concat $pnr(macro_masters) $pnr(blocks)]} {
      continue
    }
    set arrival [ps [get_property $pin arrival_max_rise]]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals]} {
    dict set mean $name [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  }
}

# Worst setup slack into a memory's data pins and worst hold slack out of
# its outputs
proc memory_paths {name} {
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input && !is_clock"]
  set setup [find_timing_paths -to $inputs -path_delay max]
  set hold [find_timing_paths -from [get_cells $name] -path_delay min]
  set slacks {}
  foreach paths [list $setup $hold] {
    if {![llength $paths]} {
      error "memory clock: $name has no timed path"
    }
    lappend slacks [ps [get_property [lindex $paths 0] slack]]
  }
  return $slacks
}

# measure each memory clock pin and the gate that drives it
set rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] in $pnr(blocks)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $pnr(macro_clock_pins) || [$iterm getNet] eq "NULL"} {
      continue
    }
    set gate ""
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal]} {
        set gate [$driver getInst]
      }
    }
    if {$gate eq "" || ![string match $kit(clock_gate_pattern) [[$gate getMaster] getName]]} {
      error "memory clock: [$inst getName]/[[$iterm getMTerm] getName] has no clock gate"
    }
    set gate_name [string map {\\ ""} [$gate getName]]
    set memory_pin [get_pins [string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]]
    set gate_pin [get_pins $gate_name/CLK]
    set clock [get_name [lindex [get_property $memory_pin clocks] 0]]
    set arrival [ps [get_property $memory_pin arrival_max_rise]]
    if {$arrival eq "" || ![dict exists $mean $clock]} {
      error "memory clock: [get_full_name $memory_pin] is not timed"
    }
    set feed [[[$gate findITerm CLK] getNet] getName]
    lassign [memory_paths [string map {\\ ""} [$inst getName]]] setup hold
    lappend rows [list [get_full_name $memory_pin] $gate_name $feed $clock \
      [expr {[dict get $mean $clock] - $arrival}] $arrival [ps [get_property $gate_pin arrival_max_rise]] \
      [worst_slew $gate_pin] [worst_slew $memory_pin] $setup $hold]
  }
}
if {![llength $rows]} {
  error "memory clock: no memory clock pin found"
}

# write the table and judge the gates' clock slew
set stream [open $out/memory_clock_$corner.tsv w]
puts $stream [join {memory_pin gate gate_clock_net clock lead_ps memory_arrival_ps gate_arrival_ps
  gate_slew_ps memory_slew_ps setup_in_ps hold_out_ps} \t]
set leads {}
set over 0
foreach row [lsort -index 0 $rows] {
  lassign $row pin gate feed clock lead arrival gate_arrival gate_slew memory_slew setup hold
  puts $stream [join [list $pin $gate $feed $clock [format %.1f $lead] [format %.1f $arrival] \
    [format %.1f $gate_arrival] [format %.1f $gate_slew] [format %.1f $memory_slew] \
    [format %.1f $setup] [format %.1f $hold]] \t]
  puts [format "  %-44s lead %6.1f ps  gate slew %5.1f ps  pin slew %5.1f ps  setup in %6.1f ps  hold out %6.1f ps" \
    $pin $lead $gate_slew $memory_slew $setup $hold]
  lappend leads $lead
  if {max($gate_slew, $memory_slew) > $slew_limit} {
    incr over
  }
}
close $stream
set slews [concat [lmap row $rows {lindex $row 7}] [lmap row $rows {lindex $row 8}]]
set setups [lmap row $rows {lindex $row 9}]
set holds [lmap row $rows {lindex $row 10}]
dict for {clock value} $mean {
  puts [format "memory clock: registers of %s arrive at %.1f ps on average" $clock $value]
}
set spread [expr {[tcl::mathfunc::max {*}$leads] - [tcl::mathfunc::min {*}$leads]}]
puts [format "memory clock: lead %.1f to %.1f ps, spread %.1f ps (at most %.0f at the slow corner)" \
  [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] $spread $spread_limit]
puts [format "memory clock: worst slew %.1f ps at a gate or memory clock pin (at most %.0f at the typical corner)" \
  [tcl::mathfunc::max {*}$slews] $slew_limit]
puts [format "memory clock: setup into the memories at least %.1f ps, hold out of them at least %.1f ps" \
  [tcl::mathfunc::min {*}$setups] [tcl::mathfunc::min {*}$holds]]

# judge the corner
set failures {}
if {$corner eq "typical" && $over} {
  lappend failures "$over memory clock pins over $slew_limit ps of slew at the gate or the pin"
}
if {$corner eq "slow" && $spread > $spread_limit} {
  lappend failures [format "leads spread over %.1f ps, more than %.0f" $spread $spread_limit]
}
if {[llength $failures]} {
  error "memory clock: [join $failures {, and }] at the $corner corner"
}
puts "memory clock: $corner corner passes"
