# Placed design checks

source [file join [file dirname [info script]] common.tcl]
open_stage
set failures 0

# Read the constraints and catch any object that they fail to find
with_output_to_variable sdc_log {
  read_constraints $::env(SDC)
}
puts $sdc_log
set unmatched [regexp -all -line {not found} $sdc_log]
if {$unmatched} {
  puts "FAIL constraints: $unmatched objects match nothing"
  incr failures
} else {
  puts "PASS constraints: every object found"
}

# Check that every endpoint is constrained and every register clocked
with_output_to_variable setup_log {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops
}
set setup_lines [regexp -all -line {\S} $setup_log]
if {$setup_lines} {
  puts $setup_log
  puts "FAIL check_setup: $setup_lines lines of findings"
  incr failures
} else {
  puts "PASS check_setup: no unconstrained endpoint, unclocked register or loop"
}

# Check that every macro is placed inside the core, on the grid, and clear of the others
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set boxes {}
set illegal 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isPlaced]} {
    puts "  macro $name is not placed"
    incr illegal
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "  macro $name lies outside the core"
    incr illegal
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    puts "  macro $name is off the manufacturing grid"
    incr illegal
  }
  foreach other $boxes {
    lassign $other other_name x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      puts "  macro $name overlaps $other_name"
      incr illegal
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {$illegal} {
  puts "FAIL macros: $illegal faults in [llength $boxes] macros"
  incr failures
} else {
  puts "PASS macros: [llength $boxes] macros inside the core, on the grid, apart"
}

# Check that every supply pin is on a supply net
set floating 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
      if {$floating <= 10} {
        puts "  unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$floating} {
  puts "FAIL supplies: $floating supply pins unconnected"
  incr failures
} else {
  puts "PASS supplies: every supply pin connected"
}

if {$failures} {
  puts "check_place: $failures checks failed"
  exit 1
}
puts "check_place: all checks passed"
