# Clock tree

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/timing.tcl
open_corners
set_mode func
read_constraints $::env(SDC)
set_routing_layers -signal $pnr(min_layer)-$pnr(max_layer)
estimate_parasitics -placement
set block [ord::get_db_block]

# buffer the ports, and by hand each input that buffer_ports leaves out
# (the test controls under case analysis, and inputs with a buffer among
# other loads), but the clocks
buffer_ports -buffer_cell $pnr(port_buffer)
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND} ||
      [$bterm getName] in $clock_ports || $net eq "NULL"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
  insert_buffer -buffer_cell $pnr(port_buffer) -net [$net getName] \
    -buffer_name ${name}_input -net_name ${name}_buffered
}

# keep the port buffers through the repairs, which take out buffers that
# do not pay for themselves
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
}
puts "cts: $kept port buffers kept"

# repair the limits with the test controls free of their case analysis,
# since the estimates leave out the wires of constant nets
unset_case_analysis [get_ports $pnr(test_controls)]
estimate_parasitics -placement
repair_design -slew_margin $pnr(slew_margin)
read_constraints $::env(SDC)

# drop the pin channels' density limits, which served global placement and
# which the legalizer would take as hard blockages
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}
# Driving cell of a net, or an empty string
proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Set each memory's clock gate beside the memory's clock pin, off its edge,
# so that the gated clock is a short wire and the gate's clock pin joins
# the register tree as a sink
set gates 0
set memory_gates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] in $pnr(blocks)} {
    continue
  }
  set memory [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $pnr(macro_clock_pins) || [$iterm getNet] eq "NULL"} {
      continue
    }
    set gate [driver_inst [$iterm getNet]]
    if {$gate eq "" || ![string match $kit(clock_gate_pattern) [[$gate getMaster] getName]]} {
      continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs($x - [$memory xMin]) < abs($x - [$memory xMax])} {
      set x [expr {[$memory xMin] - [dbu $pnr(macro_buffer_offset)] - [[$gate getMaster] getWidth]}]
    } else {
      set x [expr {[$memory xMax] + [dbu $pnr(macro_buffer_offset)]}]
    }
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    lappend memory_gates $gate
    incr gates
  }
}
puts "cts: $gates memory clock gates set beside their memories"

detailed_placement
check_placement
write_figures $reports/legal.txt [concat [cell_figures] [slack_figures]]

# take the ungated memories' clock pins off the clock nets
set held {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] in $pnr(blocks)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $pnr(macro_clock_pins) || [$iterm getNet] eq "NULL"} {
      continue
    }
    set gate [driver_inst [$iterm getNet]]
    if {$gate ne "" && [string match $kit(clock_gate_pattern) [[$gate getMaster] getName]]} {
      continue
    }
    lappend held $iterm [$iterm getNet]
    $iterm disconnect
  }
}
puts "cts: [expr {[llength $held] / 2}] memory clock pins held off the tree"

# start the trees of the listed clocks from a buffer at the die center
set die [$block getDieArea]
set center [list [um [expr {([$die xMin] + [$die xMax]) / 2}]] [um [expr {([$die yMin] + [$die yMax]) / 2}]]]
foreach port $pnr(center_roots) {
  set net [[$block findBTerm $port] getNet]
  insert_buffer -buffer_cell $pnr(clock_root) -net [$net getName] -location $center \
    -buffer_name ${port}_root -net_name ${port}_root
}

# build the trees with M5 wires in mind
set_wire_rc -clock -layer $pnr(clock_layer)
clock_tree_synthesis -buf_list $pnr(clock_buffers) -root_buf $pnr(clock_root) \
  -max_skew $pnr(max_skew) -max_slew $pnr(clock_slew)

# Leaf nets under a clock net, each with the net of the tree buffer that
# drives it, where a leaf net reaches a register clock pin
proc leaf_nets {net} {
  global kit
  set leaves {}
  set visit [list $net ""]
  while {[llength $visit]} {
    set visit [lassign $visit net parent]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp $kit(scan_pattern) $master] || [regexp $kit(flop_pattern) $master]} {
        set leaf 1
      } elseif {[string match BUF* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend visit [$output getNet] $net
          }
        }
      }
    }
    if {$leaf && $parent ne ""} {
      lappend leaves $net $parent
    }
  }
  return $leaves
}

# Driving cell of a net and its center
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set box [$inst getBBox]
      return [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return {}
}

# Hang each memory on a buffer of its own beside its clock pins, a copy of
# the nearest leaf driver fed from that driver's input net, so that the
# memory is clocked with the registers around it. A pin on a leaf net itself
# came out over 100 ps late at the slow corner behind a long wire.
set pins_of [dict create]
foreach {iterm net} $held {
  dict lappend pins_of [[$iterm getInst] getName] $iterm $net
}
dict for {name pins} $pins_of {
  lassign $pins iterm net
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  set best_distance -1
  foreach {leaf parent} [leaf_nets $net] {
    lassign [driver_of $leaf] driver driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best [list $parent [[$driver getMaster] getName]]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no leaf of [$net getName] for $name"
  }
  lassign $best parent master
  set clean [regsub -all {[^A-Za-z0-9_]} $name _]
  # name the buffer apart from its net, since a netlist cannot hold both under one name
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${clean}_clock_buffer]
  set clock_net [odb::dbNet_create $block ${clean}_clock]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $clock_net
  foreach {iterm net} $pins {
    $iterm connect $clock_net
  }
  # Set the buffer off the memory's edge, since the rows there end at the
  # halo and a cell at a row's end takes its current from one side only
  set memory [[$iterm getInst] getBBox]
  if {abs($x - [$memory xMin]) < abs($x - [$memory xMax])} {
    set x [expr {[$memory xMin] - [dbu $pnr(macro_buffer_offset)]}]
  } else {
    set x [expr {[$memory xMax] + [dbu $pnr(macro_buffer_offset)]}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s on %s through a %s, %.1f um from the nearest leaf driver" $name \
    [$parent getName] $master [um $best_distance]]
}

# Move the tree's buffers off the row ends beside the memories, where a
# rail takes its current from one side only and a buffer's current alone
# drops more than the lane's IR share
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ni $pnr(blocks)} {
    lappend memories [$inst getBBox]
  }
}
set reach [dbu $pnr(macro_buffer_offset)]
set moved 0
foreach inst [$block getInsts] {
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  if {$output eq "" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK" ||
      [[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  foreach memory $memories {
    if {$y < [$memory yMin] || $y > [$memory yMax]} {
      continue
    }
    if {$x + $width > [$memory xMin] - $reach && $x < [$memory xMin]} {
      set x [expr {[$memory xMin] - $reach - $width}]
      incr moved
    } elseif {$x < [$memory xMax] + $reach && $x + $width > [$memory xMax]} {
      set x [expr {[$memory xMax] + $reach}]
      incr moved
    }
  }
  $inst setLocation $x $y
}
puts "cts: $moved clock buffers moved off the row ends beside the memories"

# time against the tree, with port budgets from the mean arrival
read_modes $::env(SDC) $::env(SHIFT_SDC)
estimate_parasitics -placement
report_clock_skew > $reports/cts_skew.rpt
report_clock_latency >> $reports/cts_skew.rpt
write_figures $reports/tree.txt [concat [cell_figures] [slack_figures] [clock_figures]]

# repair setup
repair_timing -setup -setup_margin $pnr(setup_margin)

# Feed each memory's clock gate from higher up the tree, through a small
# buffer beside the tree buffer whose input it shares, so that the memory
# captures ahead of the registers that write it. The hold time of the
# memory pins is then met by skew instead of by buffers on every input.
# Paths into and out of the memories keep over 300 ps of setup and 160 ps
# of hold slack in the lane. This comes after the setup repair, which
# otherwise sizes for the small change in register skew that it brings.
set lead_buffer [[ord::get_db] findMaster [lindex $pnr(clock_buffers) 0]]
set led 0
foreach gate [lsort -unique $memory_gates] {
  set clock_pin [$gate findITerm CLK]
  set net [$clock_pin getNet]
  set tap ""
  for {set level 0} {$level <= $pnr(macro_clock_lead)} {incr level} {
    set driver [driver_inst $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set tap $driver
    set net [[$driver findITerm A] getNet]
  }
  if {$pnr(macro_clock_lead) == 0 || $level <= $pnr(macro_clock_lead)} {
    continue
  }

  # take the gate off its leaf, and the leaf buffer if it fed the gate alone
  set leaf_net [$clock_pin getNet]
  $clock_pin disconnect
  set leaf [driver_inst $leaf_net]
  if {[llength [$leaf_net getITerms]] == 1 && $leaf ne ""} {
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $leaf_net
  }

  # hang it on a buffer of its own at the tap
  set clean [regsub -all {[^A-Za-z0-9_]} [$gate getName] _]
  set buffer [odb::dbInst_create $block $lead_buffer ${clean}_lead_buffer]
  set lead_net [odb::dbNet_create $block ${clean}_lead]
  $lead_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $lead_net
  $clock_pin connect $lead_net
  lassign [$tap getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr led
}
puts "cts: $led memory clock gates fed from higher up the tree, lead $pnr(macro_clock_lead)"
estimate_parasitics -placement

# Registers behind the input ports, by their clock pins. Their budgets
# count from the mean clock arrival, which moves against their own clock
# from the estimates to extraction (by up to 15 ps in the lane), so hold
# repair gives them a wider uncertainty than the constraints.
set port_inputs [lmap port [all_inputs] {
  expr {[get_full_name $port] in [concat $clock_ports $pnr(test_controls)] ? [continue] : $port}}]
set port_clock_pins [get_pins -filter "is_clock" -of_objects \
  [get_cells -of_objects [get_fanout -from $port_inputs -endpoints_only -flat]]]
puts "cts: [llength $port_clock_pins] registers behind the input ports"

# repair hold in both modes at both corners with some margin
foreach mode {func shift} {
  set_mode $mode
  set_clock_uncertainty -hold $pnr(port_hold_uncertainty) $port_clock_pins
}
set_mode func
repair_timing -hold -hold_margin $pnr(hold_margin)
foreach mode {func shift} {
  set_mode $mode
  unset_clock_uncertainty -hold $port_clock_pins
}
set_mode func
detailed_placement
check_placement
estimate_parasitics -placement

# report the stage
report_paths $reports/cts_timing.rpt
report_clock_skew >> $reports/cts_skew.rpt
write_figures $reports/cts.txt [concat [cell_figures] [slack_figures] [clock_figures]]

save_stage
