# Hold buffers by the endpoint they fix

source [file join [file dirname [info script]] .. flow common.tcl]
source $flow_dir/timing.tcl
set out $::env(CAUSES_OUT)
file mkdir $out
set started [clock seconds]
set target [expr {[info exists ::env(HOLD_TARGET)] ? $::env(HOLD_TARGET) : 8.0}]

proc progress {text} {
  puts "hold causes: $text ([expr {[clock seconds] - $::started}] s)"
}

# time the fast corner in both modes, on extracted wires where given
open_corners {fast}
read_modes $::env(SDC) $::env(SHIFT_SDC)
if {[info exists ::env(SPEF_IN)] && $::env(SPEF_IN) ne ""} {
  read_spef $::env(SPEF_IN)
  set wires extracted
} elseif {[info exists ::env(WIRES)] && $::env(WIRES) eq "global"} {
  estimate_parasitics -global_routing
  set wires "global routes"
} else {
  estimate_parasitics -placement
  set wires placement
}
set block [ord::get_db_block]
set scenes {fast fast_shift}
progress "[$block getName] on $wires wires, scenes $scenes, hold target $target ps"

# Kind of an instance: memory, block, gate, lockup, register, hold or logic
proc inst_kind {inst} {
  global kit pnr
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    return [expr {$name in $pnr(blocks) ? "block" : "memory"}]
  }
  if {[string match $kit(clock_gate_pattern) $name]} {
    return gate
  }
  if {[string match scan_lockup_* [$inst getName]]} {
    return lockup
  }
  if {[regexp $kit(scan_pattern) $name] || [regexp $kit(flop_pattern) $name]} {
    return register
  }
  if {[string match hold* [$inst getName]]} {
    return hold
  }
  return logic
}

# Instance and pin name of an STA pin, or the port name with an empty instance
proc pin_parts {pin} {
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    return [list "" $name]
  }
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
  return [list $inst [get_property $pin lib_pin_name]]
}

# Class of a hold path from its start and end pins, the scan class first
proc path_class {start end} {
  lassign [pin_parts $start] start_inst start_pin
  lassign [pin_parts $end] end_inst end_pin
  if {$end_inst eq ""} {
    if {[string match scan_out* $end_pin]} {
      return scan
    }
  } elseif {$end_pin eq "SI" || [inst_kind $end_inst] eq "lockup"} {
    return scan
  }
  if {$start_inst eq "" && [string match scan_in* $start_pin]} {
    return scan
  }
  if {$end_inst ne "" && [inst_kind $end_inst] eq "gate"} {
    return gate_enable
  }
  if {$end_inst ne "" && [inst_kind $end_inst] eq "memory"} {
    return memory_input
  }
  if {$start_inst ne "" && [inst_kind $start_inst] eq "memory"} {
    return memory_output
  }
  if {($end_inst ne "" && [inst_kind $end_inst] eq "block") ||
      ($start_inst ne "" && [inst_kind $start_inst] eq "block")} {
    return lane_pin
  }
  if {$start_inst eq ""} {
    return input_port
  }
  if {$end_inst eq ""} {
    return output_port
  }
  return register
}

# Worst hold path through a pin over the scenes, with its scene
proc worst_hold_path {pin} {
  set worst {}
  set worst_slack ""
  foreach scene $::scenes {
    set found [find_timing_paths -through $pin -path_delay min -scenes $scene]
    if {![llength $found]} {
      continue
    }
    set path [lindex $found 0]
    set slack [get_property $path slack]
    if {$worst_slack eq "" || $slack < $worst_slack} {
      set worst [list $path $scene]
      set worst_slack $slack
    }
  }
  return $worst
}

# Hold cells along a path, each with its delay from input to output
proc hold_cells_on {path} {
  set cells {}
  set input_arrival ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {![string match hold* $cell]} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      set input_arrival [get_property $point arrival]
    } elseif {$input_arrival ne ""} {
      lappend cells $cell [expr {[get_property $point arrival] - $input_arrival}]
      set input_arrival ""
    }
  }
  return $cells
}

# Clock arrival at a path's launching and capturing clock pins
proc clock_arrival {pin side} {
  if {$pin eq "" || $pin eq "NULL" || [get_property $pin is_port]} {
    return ""
  }
  set value [get_property $pin arrival_${side}_rise]
  return [expr {$value eq "" ? "" : $value}]
}

# collect the hold cells of the level
set holds {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    lappend holds [$inst getName]
  }
}
progress "[llength $holds] hold cells"

# trace the worst hold path through each, once per path end
set rows {}
set seen [dict create]
set needed_cells [dict create]
set done 0
foreach name $holds {
  set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
  set drives [get_full_name [lindex $loads 0]]
  if {[llength $loads] > 1} {
    append drives " and [expr {[llength $loads] - 1}] more"
  }
  set found [worst_hold_path $output]
  if {![llength $found]} {
    lappend rows [list $name [[[$block findInst $name] getMaster] getName] $drives unconstrained - - - "" "" "" "" "" 0 ""]
    continue
  }
  lassign $found path scene
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set class [path_class $start $end]
  set slack [get_property $path slack]
  set key [get_full_name $start]>[get_full_name $end]
  if {![dict exists $seen $key]} {
    set cells [hold_cells_on $path]
    set delays [lsort -real -decreasing -index 1 [lmap {cell delay} $cells {list $cell $delay}]]
    set total [tcl::mathop::+ 0 {*}[lmap entry $delays {lindex $entry 1}]]
    set without [expr {$slack - $total}]

    # keep the fewest cells, longest first, that still meet the target
    set reach $without
    foreach entry $delays {
      if {$reach >= $target} {
        break
      }
      dict set needed_cells [lindex $entry 0] 1
      set reach [expr {$reach + [lindex $entry 1]}]
    }
    set launch [clock_arrival [expr {[get_property $start is_port] ? "" : $start}] min]
    set capture [clock_arrival [get_property $path endpoint_clock_pin] max]
    set required [get_property $path required]
    dict set seen $key [list $class $slack [llength $delays] $total $without $launch $capture $required]
  }
  lassign [dict get $seen $key] class slack count total without launch capture required
  lappend rows [list $name [[[$block findInst $name] getMaster] getName] $drives $class $scene \
    [get_full_name $start] [get_full_name $end] $slack $without $launch $capture $required $count $total]
  if {[incr done] % 500 == 0} {
    progress "$done of [llength $holds] hold cells traced"
  }
}

# Formats a number, or a dash for none
proc value {number {digits 1}} {
  return [expr {$number eq "" ? "-" : [format "%.${digits}f" $number]}]
}

# write each hold cell's path
set stream [open $out/hold_buffers.tsv w]
puts $stream [join {cell master drives class scene start end slack_ps slack_without_ps launch_clock_ps
  capture_clock_ps required_ps cells_on_path delay_on_path_ps needed} \t]
foreach row $rows {
  lassign $row name master drives class scene start end slack without launch capture required count total
  set needed [expr {[dict exists $needed_cells $name] ? "yes" : "no"}]
  puts $stream [join [list $name $master $drives $class $scene $start $end [value $slack] [value $without] \
    [value $launch] [value $capture] [value $required] $count [value $total] $needed] \t]
}
close $stream

# sum up by class
set summary [dict create]
foreach row $rows {
  lassign $row name master drives class scene start end slack without launch capture required
  foreach key {cells needed ends skew} {
    if {![dict exists $summary $class $key]} {
      dict set summary $class $key {}
    }
  }
  dict set summary $class cells [concat [dict get $summary $class cells] [list $name]]
  if {[dict exists $needed_cells $name]} {
    dict set summary $class needed [concat [dict get $summary $class needed] [list $name]]
  }
  dict set summary $class ends [lsort -unique [concat [dict get $summary $class ends] [list $end]]]
  if {$launch ne "" && $capture ne ""} {
    dict set summary $class skew [concat [dict get $summary $class skew] [list [expr {$capture - $launch}]]]
  }
}

proc median {values} {
  if {![llength $values]} {
    return ""
  }
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

set stream [open $out/hold_summary.txt w]
puts $stream "hold cells by the class of the path they fix, with the cells that the $target ps target"
puts $stream "needs and the median of capture less launch clock arrival (late and early, in ps)"
puts $stream [format "%-14s %6s %6s %6s %8s" class cells ends needed skew_ps]
set totals {0 0 0}
foreach class [lsort [dict keys $summary]] {
  set cells [llength [dict get $summary $class cells]]
  set ends [llength [dict get $summary $class ends]]
  set needed [llength [dict get $summary $class needed]]
  puts $stream [format "%-14s %6d %6d %6d %8s" $class $cells $ends $needed [value [median [dict get $summary $class skew]]]]
  set totals [list [expr {[lindex $totals 0] + $cells}] [expr {[lindex $totals 1] + $ends}] \
    [expr {[lindex $totals 2] + $needed}]]
}
puts $stream [format "%-14s %6d %6d %6d" all {*}$totals]
close $stream
set stream [open $out/hold_summary.txt]
puts [read $stream]
close $stream
progress "tables in $out"
