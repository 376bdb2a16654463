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
# so that the gated clock is a short wire
set gates 0
set memory_gates {}
set gate_pins [dict create]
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
    dict lappend gate_pins $gate [string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]
    incr gates
  }
}
puts "cts: $gates memory clock gates set beside their memories"

detailed_placement
check_placement
write_figures $reports/legal.txt [concat [cell_figures] [slack_figures]]

set memory_gates [lsort -unique $memory_gates]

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
set root_nets [dict create]
foreach port $pnr(center_roots) {
  set net [[$block findBTerm $port] getNet]
  insert_buffer -buffer_cell $pnr(clock_root) -net [$net getName] -location $center \
    -buffer_name ${port}_root -net_name ${port}_root
  set root [[lindex [$net getITerms] 0] getInst]
  dict set root_nets $port [[$root findITerm Y] getNet]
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

# Center of a box, in database units
proc center_of {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# New clock buffer at x y, which drives a net of the given name. The
# instance is named apart from its net, since a netlist cannot hold both
# under one name.
proc new_buffer {master net_name input x y} {
  global block
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${net_name}_buffer]
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Take the memory clock gates off the register tree, with every tree buffer
# above a gate that is left without a load. The gates stay in the tree
# while it is built, because the tree builder balances the registers
# against the memories behind them, and so the register tree and the top's
# balance against the lanes stay as they were.
set removed 0
foreach gate $memory_gates {
  set net [[$gate findITerm CLK] getNet]
  [$gate findITerm CLK] disconnect
  while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [driver_inst $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set above [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $above
  }
}
puts "cts: [llength $memory_gates] memory clock gates taken off the register tree with $removed tree buffers"

# Hang the memory clock gates on a branch of their own, tapped from the
# tree near its root and balanced among the gates alone, so that every
# memory clocks the same time ahead of the registers. The hold time of the
# memory pins is then met by skew instead of by buffers.
lassign $pnr(memory_clock_tap) port levels
if {[dict exists $root_nets $port]} {
  set tap [dict get $root_nets $port]
} else {
  set tap [[$block findBTerm $port] getNet]
}
set xs {}
set ys {}
foreach gate $memory_gates {
  lassign [center_of [$gate getBBox]] x y
  lappend xs $x
  lappend ys $y
}
set gates_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
set gates_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]

# go down the given levels of tree buffers, toward the gates
for {set level 0} {$level < $levels} {incr level} {
  set next ""
  set nearest -1
  foreach iterm [$tap getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [center_of [$inst getBBox]] x y
    set distance [expr {abs($x - $gates_x) + abs($y - $gates_y)}]
    if {$nearest < 0 || $distance < $nearest} {
      set next [[$inst findITerm Y] getNet]
      set nearest $distance
    }
  }
  if {$next eq ""} {
    error "cts: no tree buffer [expr {$level + 1}] levels below the root of $port"
  }
  set tap $next
}

# Start the branch beside the tap's driver, where the tap is earliest, and
# carry it in one wire to a hub at the center of the gates
set driver [driver_inst $tap]
if {$driver eq ""} {
  set spot [center_of [[lindex [$tap getBTerms] 0] getBBox]]
} else {
  set spot [$driver getLocation]
}
set branch_root [new_buffer $pnr(memory_clock_root) memory_clock $tap {*}$spot]
set hub [new_buffer $pnr(memory_clock_root) memory_clock_hub [[$branch_root findITerm Y] getNet] $gates_x $gates_y]
set branch [[$hub findITerm Y] getNet]
foreach gate $memory_gates {
  [$gate findITerm CLK] connect $branch
}

# build a balanced tree from the hub to the gates
clock_tree_synthesis -clk_nets [$branch getName] -buf_list $pnr(memory_clock_buffers) \
  -max_skew $pnr(memory_clock_skew) -max_slew $pnr(clock_slew)
puts "cts: [llength $memory_gates] memory clock gates on a branch from [$tap getName]"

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

# Memory clock pins behind a gate
proc memory_pins {gate} {
  global gate_pins
  return [get_pins [dict get $gate_pins $gate]]
}

proc max_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

proc gate_pin {gate} {
  return [get_pins [string map {\\ ""} [$gate getName]]/CLK]
}

# Late arrival of a rising clock edge at a pin in one scene
proc arrival_in {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "cts: no arrival at [get_full_name $pin] in scene $scene"
  }
  return $late
}

# Mean late arrival of each clock's registers in one scene. The timer does
# not take the memories for macros, so they are left out by master.
proc register_means {scene} {
  global pnr
  set means [dict create]
  foreach clock [all_clocks] {
    set arrivals {}
    foreach register [all_registers -clock [get_name $clock] -clock_pins -edge_triggered] {
      if {[get_property [get_cells -of_objects $register] ref_name] ni [concat $pnr(macro_masters) $pnr(blocks)]} {
        lappend arrivals [arrival_in $register $scene]
      }
    }
    if {[llength $arrivals]} {
      dict set means [get_name $clock] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    }
  }
  return $means
}

# Each memory clock pin behind a gate, with its lead over the mean arrival
# of its clock's registers in one scene, and the slew at the gate and the pin
proc memory_leads {gates scene means} {
  set leads {}
  foreach gate $gates {
    foreach pin [memory_pins $gate] {
      set clock [get_name [lindex [get_property $pin clocks] 0]]
      lappend leads [list [get_full_name $pin] [expr {[dict get $means $clock] - [arrival_in $pin $scene]}] \
        [max_slew [gate_pin $gate]] [max_slew $pin]]
    }
  }
  return $leads
}

proc mean_lead {leads} {
  return [expr {[tcl::mathop::+ {*}[lmap lead $leads {lindex $lead 1}]] / [llength $leads]}]
}

# Mean lead at the fast corner, where the memories' hold is judged, with
# the branch root's input behind the given net
proc lead_behind {net} {
  global branch_root memory_gates means
  [$branch_root findITerm A] disconnect
  [$branch_root findITerm A] connect $net
  estimate_parasitics -placement
  return [mean_lead [memory_leads $memory_gates fast [dict get $means fast]]]
}

# Delay the branch at its root, a buffer at a time of the size that brings
# the mean lead closest to the aim, then size the root itself the same way
set means [dict create]
foreach scene {slow fast} {
  dict set means $scene [register_means $scene]
}
set delays {}
set lead [lead_behind [[$branch_root findITerm A] getNet]]
puts [format "cts: memory clock lead %.1f ps on average at the fast corner, aiming at %.1f" $lead $pnr(macro_clock_lead)]
while {[llength $delays] < $pnr(memory_clock_delays)} {
  set input [[$branch_root findITerm A] getNet]
  set delay [new_buffer [lindex $pnr(memory_clock_buffers) 0] memory_clock_delay[llength $delays] \
    $input {*}[$branch_root getLocation]]
  set best [list [expr {abs($lead - $pnr(macro_clock_lead))}] ""]
  foreach master $pnr(memory_clock_buffers) {
    $delay swapMaster [[ord::get_db] findMaster $master]
    set trial [lead_behind [[$delay findITerm Y] getNet]]
    if {abs($trial - $pnr(macro_clock_lead)) < [lindex $best 0]} {
      set best [list [expr {abs($trial - $pnr(macro_clock_lead))}] $master $trial]
    }
  }
  if {[lindex $best 1] eq ""} {
    set net [[$delay findITerm Y] getNet]
    lead_behind $input
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $net
    break
  }
  $delay swapMaster [[ord::get_db] findMaster [lindex $best 1]]
  set lead [lead_behind [[$delay findITerm Y] getNet]]
  lappend delays $delay
}
set best ""
foreach master [concat [lrange $pnr(memory_clock_buffers) 1 end] $pnr(memory_clock_root)] {
  $branch_root swapMaster [[ord::get_db] findMaster $master]
  set trial [lead_behind [[$branch_root findITerm A] getNet]]
  if {$best eq "" || abs($trial - $pnr(macro_clock_lead)) < [lindex $best 0]} {
    set best [list [expr {abs($trial - $pnr(macro_clock_lead))}] $master]
  }
}
$branch_root swapMaster [[ord::get_db] findMaster [lindex $best 1]]
puts [format "cts: memory clock lead %.1f ps on average at the fast corner behind %d delay buffers and a %s" \
  [lead_behind [[$branch_root findITerm A] getNet]] [llength $delays] [lindex $best 1]]

# keep the branch and the gates as built through the repairs
foreach inst [concat $branch_root $hub $delays $memory_gates] {
  $inst setDoNotTouch 1
}

# report the tree
report_clock_skew > $reports/cts_skew.rpt
report_clock_latency >> $reports/cts_skew.rpt
write_figures $reports/tree.txt [concat [cell_figures] [slack_figures] [clock_figures]]

# repair setup
repair_timing -setup -setup_margin $pnr(setup_margin)

# Registers behind the input ports, by their clock pins. Their budgets
# count from the mean clock arrival, which moves against their own clock
# from the estimates to extraction (by up to 15 ps in the lane), so hold
# repair gives them a wider uncertainty than the constraints.
set port_inputs [lmap port [all_inputs] {
  expr {[get_full_name $port] in [concat $clock_ports $pnr(test_controls)] ? [continue] : $port}}]
set port_clock_pins [get_pins -filter "is_clock" -of_objects \
  [get_cells -of_objects [get_fanout -from $port_inputs -endpoints_only -flat]]]
puts "cts: [llength $port_clock_pins] registers behind the input ports"

# Repair hold in both modes at both corners with some margin. The
# memories' inputs are left to the repair at global routing, since these
# estimates put the branch's long wires about 10 ps later at the fast corner
# than extraction does, and would pad inputs whose hold the lead meets.
set memory_inputs [get_pins -of_objects [get_cells [lmap gate $memory_gates {
  lmap pin [memory_pins $gate] {get_full_name [get_cells -of_objects $pin]}}]] -filter "direction == input && !is_clock"]
foreach mode {func shift} {
  set_mode $mode
  set_clock_uncertainty -hold $pnr(port_hold_uncertainty) $port_clock_pins
  set_false_path -hold -to $memory_inputs
}
set_mode func
repair_timing -hold -hold_margin $pnr(hold_margin)
foreach mode {func shift} {
  set_mode $mode
  unset_path_exceptions -hold -to $memory_inputs
  unset_clock_uncertainty -hold $port_clock_pins
}
set_mode func
detailed_placement
check_placement
estimate_parasitics -placement

# Stop where the memories' leads spread too far at the slow corner or a
# memory clock is slow
foreach scene {slow fast} {
  set leads [memory_leads $memory_gates $scene [register_means $scene]]
  set values [lmap lead $leads {lindex $lead 1}]
  puts [format "cts: memory clock lead %.1f to %.1f ps at the %s corner" \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $scene]
  dict set spreads $scene [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}
foreach lead $leads {
  puts [format "cts: %-44s lead %5.1f ps at FF, slew %4.1f ps at the gate, %4.1f ps at the memory" {*}$lead]
}
set slew [tcl::mathfunc::max {*}[concat [lmap lead $leads {lindex $lead 2}] [lmap lead $leads {lindex $lead 3}]]]
if {[dict get $spreads slow] > $pnr(macro_lead_spread)} {
  error [format "cts: memory clock leads spread over %.1f ps at the slow corner, more than %.1f" \
    [dict get $spreads slow] $pnr(macro_lead_spread)]
}
if {$slew > $pnr(clock_slew)} {
  error [format "cts: memory clock slew of %.1f ps, more than %.1f" $slew $pnr(clock_slew)]
}

# report the stage
report_paths $reports/cts_timing.rpt
report_clock_skew >> $reports/cts_skew.rpt
write_figures $reports/cts.txt [concat [cell_figures] [slack_figures] [clock_figures]]

save_stage
