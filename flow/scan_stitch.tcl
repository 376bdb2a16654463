# Scan chain stitching

source [file join [file dirname [info script]] common.tcl]
open_stage
set db [ord::get_db]
set block [ord::get_db_block]
set level $::env(LEVEL)
set chain_report [expr {[info exists ::env(CHAIN_REPORT)] ? $::env(CHAIN_REPORT) :
  [file join [file dirname $flow_dir] build $design scan chains.txt]}]
set lane_report [expr {[info exists ::env(LANE_CHAINS)] ? $::env(LANE_CHAINS) :
  [file join [file dirname $flow_dir] build cdd_lane scan chains.txt]}]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
if {$lockup_master eq "NULL"} {
  error "scan: no lockup latch cell DLLx1_ASAP7_75t_R"
}
set max_length 2100

# Chains of a level: index, clock port, lane chain it passes through
switch $level {
  lane {
    set chains {0 clk {} 1 clk {} 2 clk {} 3 clk {}}
  }
  top {
    set chains {}
    foreach lane {0 1 2 3} {
      foreach index {0 1 2 3} {
        lappend chains [expr {4 * $lane + $index}] clk [list u_lane$lane $index]
      }
    }
    lappend chains 16 clk {} 17 clk {} 18 clk {} 19 hclk {}
  }
  default {
    error "scan: LEVEL must be lane or top, not $level"
  }
}

# Clock port and branch (a clock gate's output or the port) behind a net
proc clock_source {net} {
  set start $net
  if {[info exists ::clock_cache($start)]} {
    return $::clock_cache($start)
  }
  set branch ""
  set inverted 0
  while 1 {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      set root [[lindex $bterms 0] getName]
      if {$branch eq ""} {
        set branch $root
      }
      if {$inverted} {
        append branch "~"
      }
      set ::clock_cache($start) [list $root $branch]
      return $::clock_cache($start)
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "scan: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      if {$branch eq ""} {
        set branch [$net getName]
      }
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1 || ![regexp {^(BUF|INV|HB)} $master]} {
      error "scan: clock net [$net getName] comes from [$inst getName] ($master)"
    }
    if {[string match INV* $master]} {
      set inverted [expr {!$inverted}]
    }
    set net [[lindex $inputs 0] getNet]
  }
}

proc center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Orders units ({x y flops}) in stripes of alternating direction. All four
# starting corners are tried, and the walk that starts nearest begin_at and ends
# nearest end_at is kept.
proc serpentine {units {begin_at {}} {end_at {}}} {
  if {[llength $units] < 2} {
    return $units
  }
  set xs [lmap unit $units {lindex $unit 0}]
  set ys [lmap unit $units {lindex $unit 1}]
  set x_low [tcl::mathfunc::min {*}$xs]
  set y_low [tcl::mathfunc::min {*}$ys]
  set y_high [tcl::mathfunc::max {*}$ys]
  set area [expr {max(1.0, double([tcl::mathfunc::max {*}$xs] - $x_low)) * max(1.0, double($y_high - $y_low))}]
  set stripe [expr {max([dbu 0.27], sqrt(3.0 * $area / [llength $units]))}]
  set best {}
  set best_cost -1
  foreach from_top {0 1} {
    foreach from_right {0 1} {
      set keyed {}
      foreach unit $units {
        lassign $unit x y
        set row [expr {int(($from_top ? $y_high - $y : $y - $y_low) / $stripe)}]
        set along [expr {($row + $from_right) % 2 ? -$x : $x}]
        lappend keyed [list $row $along $unit]
      }
      set walk [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
      set cost 0
      if {$begin_at ne ""} {
        set cost [expr {$cost + [distance $begin_at [lindex $walk 0]]}]
      }
      if {$end_at ne ""} {
        set cost [expr {$cost + [distance [lindex $walk end] $end_at]}]
      }
      if {$best_cost < 0 || $cost < $best_cost} {
        set best $walk
        set best_cost $cost
      }
    }
  }
  return $best
}

# Orders the units of one chain. The largest clock branch is walked flop by
# flop, and each other branch goes in whole where its center lies, which costs
# two lockup latches a branch.
proc order_chain {units begin_at end_at} {
  if {[llength $units] == 0} {
    return {}
  }
  set groups [dict create]
  foreach unit $units {
    dict lappend groups $::flop_branch([lindex $unit 2 0]) $unit
  }
  set base ""
  dict for {branch members} $groups {
    if {$base eq "" || [llength $members] > [llength [dict get $groups $base]]} {
      set base $branch
    }
  }
  set walk_units [dict get $groups $base]
  dict for {branch members} $groups {
    if {$branch eq $base} {
      continue
    }
    set flops {}
    set x 0
    set y 0
    foreach unit [serpentine $members] {
      lappend flops {*}[lindex $unit 2]
      set x [expr {$x + [lindex $unit 0]}]
      set y [expr {$y + [lindex $unit 1]}]
    }
    lappend walk_units [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}] $flops]
  }
  set flops {}
  foreach unit [serpentine $walk_units $begin_at $end_at] {
    lappend flops {*}[lindex $unit 2]
  }
  return $flops
}

proc unit_size {units} {
  set count 0
  foreach unit $units {
    incr count [llength [lindex $unit 2]]
  }
  return $count
}

# Splits ordered units into pieces of the given sizes, a unit never split
proc cut {units sizes} {
  set pieces {}
  set piece {}
  set filled 0
  set target 0
  set index 0
  foreach unit $units {
    while {$index < [llength $sizes] - 1 && $filled >= $target + [lindex $sizes $index]} {
      lappend pieces $piece
      set piece {}
      set target [expr {$target + [lindex $sizes $index]}]
      incr index
    }
    lappend piece $unit
    incr filled [llength [lindex $unit 2]]
  }
  lappend pieces $piece
  return $pieces
}

proc even_sizes {total count} {
  set sizes {}
  for {set index 0} {$index < $count} {incr index} {
    lappend sizes [expr {($index + 1) * $total / $count - $index * $total / $count}]
  }
  return $sizes
}

# Collect the scan flops by clock port and branch. Spare flops stay off the
# chains, since their scan inputs are tied for later fixes.
set spare_pattern "^$pnr(spare_prefix)_r\\d+c\\d+_"
set flops_by_root [dict create]
set first_stages {}
set spares 0
foreach inst [$block getInsts] {
  if {![regexp $kit(scan_pattern) [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  if {[regexp $spare_pattern $name]} {
    incr spares
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    error "scan: $name has no clock"
  }
  lassign [clock_source $clock_net] root branch
  set flop_branch($name) $branch
  set flop_clock($name) $clock_net
  set flop_location($name) [center $inst]
  dict lappend flops_by_root $root $name
  if {[regexp {^(.+\.)stage1(\$[^.]*)?$} $name -> prefix]} {
    lappend first_stages $name
    set first_stage($prefix) $name
  }
}
dict for {root names} $flops_by_root {
  puts "scan: [llength $names] flops on $root"
}
puts "scan: $spares spare flops left off the chains"

# keep each synchronizer's first stage right before its second stage
set second_stage_of [dict create]
foreach names [dict values $flops_by_root] {
  foreach name $names {
    if {[regexp {^(.+\.)stage2(\$[^.]*)?$} $name -> prefix] && [info exists first_stage($prefix)]} {
      dict set second_stage_of $first_stage($prefix) $name
    }
  }
}
set paired [dict values $second_stage_of]
set units_by_root [dict create]
dict for {root names} $flops_by_root {
  set units {}
  foreach name $names {
    if {$name in $paired} {
      continue
    }
    set flops [list $name]
    if {[dict exists $second_stage_of $name]} {
      lappend flops [dict get $second_stage_of $name]
    }
    lappend units [list {*}$flop_location($name) $flops]
  }
  dict set units_by_root $root $units
}
puts "scan: [dict size $second_stage_of] synchronizers kept in order"

# find the chain ends: ports, and the lane pins a chain passes through
foreach {index root lane} $chains {
  set in_port($index) [$block findBTerm "scan_in\[$index\]"]
  set out_port($index) [$block findBTerm "scan_out\[$index\]"]
  if {$in_port($index) eq "NULL" || $out_port($index) eq "NULL"} {
    error "scan: no ports for chain $index"
  }
  set chain_lane($index) $lane
  set begin_at($index) [center $in_port($index)]
  set end_at($index) [center $out_port($index)]
  if {$lane ne ""} {
    lassign $lane lane_name lane_index
    set lane_inst [$block findInst $lane_name]
    if {$lane_inst eq "NULL"} {
      error "scan: no instance $lane_name"
    }
    set lane_in($index) [$lane_inst findITerm "scan_in\[$lane_index\]"]
    set lane_out($index) [$lane_inst findITerm "scan_out\[$lane_index\]"]
    set end_at($index) [center $lane_in($index)]
  }
}

# read the lengths of the lane chains from the lane's report
set lane_length [dict create]
if {$level eq "top"} {
  set stream [open $lane_report]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {![regexp {^(\d+)\s+(\d+)\s+(\S+)\s+(\S+)\s+([01])\s} $line -> index length first last parity]} {
      error "scan: unreadable line in $lane_report: $line"
    }
    dict set lane_length $index [list $length $first $last $parity]
  }
  close $stream
}

# share the flops of each clock among its chains
set pieces [dict create]
dict for {root units} $units_by_root {
  set own {}
  set through {}
  foreach {index chain_root lane} $chains {
    if {$chain_root ne $root} {
      continue
    }
    if {$lane eq ""} {
      lappend own $index
    } else {
      lappend through $index
    }
  }
  if {[llength $own] + [llength $through] == 0} {
    error "scan: no chain for the flops on $root"
  }

  # give chains through a lane the flops nearest its scan inputs, up to an even length
  set total [unit_size $units]
  foreach index $through {
    set lane_index [lindex $chain_lane($index) 1]
    if {![dict exists $lane_length $lane_index]} {
      error "scan: $lane_report has no chain $lane_index"
    }
    incr total [lindex [dict get $lane_length $lane_index] 0]
  }
  set target [expr {($total + [llength $own] + [llength $through] - 1) / ([llength $own] + [llength $through])}]
  foreach lane_name [lsort -unique [lmap index $through {lindex $chain_lane($index) 0}]] {
    set members [lmap index $through {expr {[lindex $chain_lane($index) 0] eq $lane_name ? $index : [continue]}}]
    set wanted {}
    set pin_x 0
    set pin_y 0
    foreach index $members {
      set lane_index [lindex $chain_lane($index) 1]
      lappend wanted [expr {max(0, $target - [lindex [dict get $lane_length $lane_index] 0])}]
      incr pin_x [lindex $end_at($index) 0]
      incr pin_y [lindex $end_at($index) 1]
    }
    set pin [list [expr {$pin_x / [llength $members]}] [expr {$pin_y / [llength $members]}]]
    set near [lsort -integer -index 0 [lmap unit $units {list [distance $pin $unit] $unit}]]
    set taken {}
    set rest {}
    set need [tcl::mathop::+ {*}$wanted]
    foreach entry $near {
      if {$need > 0} {
        lappend taken [lindex $entry 1]
        incr need -[llength [lindex $entry 1 2]]
      } else {
        lappend rest [lindex $entry 1]
      }
    }
    set units $rest
    set members [lmap pair [lsort -integer -index 1 [lmap index $members {
      list $index [lindex $end_at($index) 1]}]] {lindex $pair 0}]
    foreach index $members piece [cut [serpentine $taken] $wanted] {
      dict set pieces $index $piece
    }
  }

  # split the rest evenly among the level's own chains
  if {[llength $own] > 0} {
    set members [lmap pair [lsort -integer -index 1 [lmap index $own {
      list $index [lindex $begin_at($index) 1]}]] {lindex $pair 0}]
    foreach index $members piece [cut [serpentine $units] [even_sizes [unit_size $units] [llength $own]]] {
      dict set pieces $index $piece
    }
  } elseif {[llength $units] > 0} {
    error "scan: [unit_size $units] flops on $root left without a chain"
  }
}

# Moves an input pin onto a net
proc reconnect {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Removes a net that nothing reads, with the buffers and ties that only fed it
proc remove_unread {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  foreach inst $drivers {
    if {![regexp {^(BUF|INV|TIE)} [[$inst getMaster] getName]]} {
      return
    }
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs [lmap iterm [$inst getITerms] {
      expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}}]
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_unread $input
    }
  }
}

# Drives an output port from a net
proc drive_port {bterm net} {
  set old [$bterm getNet]
  if {$old eq $net} {
    return
  }
  if {$old ne "NULL"} {
    $bterm disconnect
    remove_unread $old
  }
  $bterm connect $net
}

# Puts a lockup latch on the launching clock between two chain elements and
# returns its output net
proc lockup_latch {net launch_clock from to} {
  global block lockup_master
  set name "scan_lockup_[incr ::lockup_serial]"
  set latch [odb::dbInst_create $block $lockup_master $name]
  set out [odb::dbNet_create $block ${name}_out]
  [$latch findITerm D] connect $net
  [$latch findITerm CLK] connect $launch_clock
  [$latch findITerm Q] connect $out
  $latch setLocation [expr {([lindex $from 0] + [lindex $to 0]) / 2}] [expr {([lindex $from 1] + [lindex $to 1]) / 2}]
  $latch setPlacementStatus PLACED
  return $out
}

# stitch each chain, with a lockup latch wherever the clock branch changes
set report {}
set order {}
set lockups 0
set wire 0
set tie_net [$block findNet scan_tie_low]
foreach {index root lane} $chains {
  set units [expr {[dict exists $pieces $index] ? [dict get $pieces $index] : {}}]
  set flops [order_chain $units $begin_at($index) $end_at($index)]
  set net [$in_port($index) getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $in_port($index) connect $net
  }
  set previous ""
  set position 0
  set chain_lockups 0
  set point $begin_at($index)
  foreach name $flops {
    set inst [$block findInst $name]
    if {$previous ne "" && $flop_branch($previous) ne $flop_branch($name)} {
      set net [lockup_latch $net $flop_clock($previous) $flop_location($previous) $flop_location($name)]
      incr chain_lockups
    }
    reconnect [$inst findITerm SI] $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${index}_[llength $order]"]
      [$inst findITerm QN] connect $net
    }
    lappend order [list $index [incr position] $name]
    set wire [expr {$wire + [distance $point $flop_location($name)]}]
    set point $flop_location($name)
    set previous $name
  }
  set length [llength $flops]
  set own_flops $length
  set first [lindex $flops 0]
  set last [lindex $flops end]

  # enter the lane behind a lockup latch and leave on its scan output
  if {$lane ne ""} {
    lassign [dict get $lane_length [lindex $lane 1]] lane_flops lane_first lane_last
    if {$length > 0} {
      set net [lockup_latch $net $flop_clock($previous) $flop_location($previous) $end_at($index)]
      incr chain_lockups
      reconnect $lane_in($index) $net
    } else {
      set first [lindex $lane 0]/$lane_first
    }
    set net [$lane_out($index) getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_lane_out_$index"]
      $lane_out($index) connect $net
    }
    set last [lindex $lane 0]/$lane_last
    incr length $lane_flops
  }
  set wire [expr {$wire + [distance $point $end_at($index)]}]
  drive_port $out_port($index) $net

  # refuse an end on a synchronizer's first stage and an overlong chain
  foreach end [list $last [lindex $flops end]] {
    if {$end in $first_stages} {
      error "scan: chain $index ends on the first synchronizer stage $end"
    }
  }
  if {$length > $max_length} {
    error "scan: chain $index holds $length flops, over $max_length"
  }
  if {$length == 0} {
    error "scan: chain $index is empty"
  }
  incr lockups $chain_lockups
  lappend report [list $index $length $first $last [expr {$length % 2}] $root $chain_lockups $own_flops]
  puts [format "scan: chain %2d on %-4s %5d flops, %2d lockup latches" $index $root $length $chain_lockups]
}

# Inversions from scan_en to a select net, through the buffer tree
proc enable_depth {net} {
  if {[info exists ::enable_cache($net)]} {
    return $::enable_cache($net)
  }
  set inversions 0
  set start $net
  while {[$net getName] ne [$::enable_net getName]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
      error "scan: select net [$start getName] does not come from scan_en"
    }
    if {[string match INV* [[[$driver getInst] getMaster] getName]]} {
      incr inversions
    }
    set inputs [lmap iterm [[$driver getInst] getITerms] {
      expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}}]
    set net [lindex $inputs 0]
  }
  set ::enable_cache($start) $inversions
  return $inversions
}

# check that every select follows scan_en, and count the tree's nets
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
  error "scan: no net on port scan_en"
}
set enable_net [$enable_port getNet]
set select_nets [dict create]
foreach inst [$block getInsts] {
  if {![regexp $kit(scan_pattern) [[$inst getMaster] getName]] || [regexp $spare_pattern [$inst getName]]} {
    continue
  }
  set select [[$inst findITerm SE] getNet]
  if {$select eq "NULL"} {
    set select $enable_net
    [$inst findITerm SE] connect $select
  }
  if {[enable_depth $select] % 2} {
    error "scan: [$inst getName] takes scan_en inverted"
  }
  dict incr select_nets [$select getName]
  if {[[$inst findITerm SI] getNet] eq "NULL"} {
    error "scan: [$inst getName] has no scan input"
  }
}
set widest [tcl::mathfunc::max {*}[dict values $select_nets]]
puts "scan: scan_en reaches the flops on [dict size $select_nets] nets, at most $widest on one"

# drop the scan tie once no flop reads it
if {$tie_net ne "NULL"} {
  remove_unread $tie_net
}

# write the chain report and the scan order with each flop's inversion
file mkdir [file dirname $chain_report]
set stream [open $chain_report w]
puts $stream "# chain length first last parity clock lockups own_flops"
foreach line $report {
  puts $stream [join $line " "]
}
close $stream
set stream [open [file join [file dirname $chain_report] order.txt] w]
puts $stream "# chain position flop inversion"
foreach entry $order {
  lassign $entry index position name
  puts $stream "$index $position $name [expr {$position % 2}]"
}
close $stream
puts "scan: report in $chain_report"
write_figures $reports/scan_stitch.txt [list scan_chains [llength $report] scan_lockups $lockups \
  scan_wire_um [format %.0f [um $wire]] \
  scan_longest [tcl::mathfunc::max {*}[lmap line $report {lindex $line 1}]] \
  scan_shortest [tcl::mathfunc::min {*}[lmap line $report {lindex $line 1}]]]

save_stage
if {[info exists ::env(VERILOG_OUT)]} {
  write_verilog $::env(VERILOG_OUT)
}
