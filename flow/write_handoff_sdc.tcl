# Hand-off constraints of one mode

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/timing.tcl

# open the final layout at every corner, with its parasitics
set corners {slow fast typical}
read_corners $corners
read_db $::env(DB_IN)
puts "stage input: $::env(DB_IN)"
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_IN)
}

# resolve the port budgets behind the built tree. With every corner loaded,
# each reference pin is the register nearest the mean arrival at all three.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
set written $::env(SDC_OUT).written
write_sdc $written

# Early and late arrival of the rising edge at each register of a clock, by
# corner, for the registers that port budgets count from
proc register_arrivals {clock corners} {
  set arrivals {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} {
      continue
    }
    if {[llength [get_pins -quiet -of_objects $cell -filter "direction == output && is_clock"]]} {
      continue
    }
    set times {}
    foreach corner $corners {
      with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
      if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        set times {}
        break
      }
      lappend times [list $early $late]
    }
    if {[llength $times]} {
      dict set arrivals [get_full_name $pin] $times
    }
  }
  return $arrivals
}

# With one corner loaded, as in the sign-off, the budgets count from the
# register nearest that corner's mean, and registers at the same mean can
# differ by a picosecond or two in early and late arrival. Refer each clock
# to the register whose early and late arrivals come closest, at every
# corner, to those of each corner's own choice.
set reference {}
set stream [open $written]
set clocks [lsort -unique [regexp -all -inline {\-clock \[get_clocks \{[^\}]+\}\] [^\n]*-reference_pin} [read $stream]]]
close $stream
set clocks [lsort -unique [lmap match $clocks {regsub {^-clock \[get_clocks \{([^\}]+)\}\].*$} $match {\1}}]]
foreach clock $clocks {
  set arrivals [register_arrivals $clock $corners]
  if {![dict size $arrivals]} {
    error "handoff: no register of $clock to refer its port budgets to"
  }

  # find each corner's own choice, nearest the mean of the midpoints
  set chosen {}
  foreach corner $corners index [lsearch -all $corners *] {
    set midpoints [dict map {pin times} $arrivals {
      expr {[tcl::mathop::+ {*}[lindex $times $index]] / 2.0}
    }]
    set mean [expr {[tcl::mathop::+ {*}[dict values $midpoints]] / [dict size $midpoints]}]
    set ranked [lmap {pin midpoint} $midpoints {list [expr {abs($midpoint - $mean)}] $pin}]
    set pick [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
    lappend chosen [lindex [dict get $arrivals $pick] $index]
    puts "handoff: $clock at $corner, mean arrival [format %.2f $mean] ps, nearest register $pick"
  }

  # take the register with the least difference from those choices
  set best {}
  dict for {pin times} $arrivals {
    set gap 0.0
    foreach time $times pick $chosen {
      foreach value $time target $pick {
        set gap [expr {max($gap, abs($value - $target))}]
      }
    }
    if {![llength $best] || $gap < [lindex $best 0] || ($gap == [lindex $best 0] && [string compare $pin [lindex $best 1]] < 0)} {
      set best [list $gap $pin]
    }
  }
  lassign $best gap pin
  dict set reference $clock $pin
  puts "handoff: $clock budgets refer to $pin, within [format %.3f $gap] ps of each corner's register"
}

# The writer names the slow corner's library in each set_driving_cell and
# repeats a memory's derate for each corner's copy of its view. Drop both,
# so that the file reads the same at any corner, and state the units, which
# are those of the kit's Liberty.
set stream [open $written]
set lines [split [string trimright [read $stream]] \n]
close $stream
set kept {}
set seen {}
set command {}
foreach line $lines {
  lappend command $line
  if {[string index $line end] eq "\\"} {
    continue
  }
  set text [join $command \n]
  set command {}
  if {[string match "set_driving_cell *" $text]} {
    regsub { -library \S+} $text {} text
  }
  if {[regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $text -> clock] && [dict exists $reference $clock]} {
    regsub {\-reference_pin \[get_pins \{[^\}]+\}\]} $text "-reference_pin \[get_pins {[dict get $reference $clock]}\]" text
  }
  if {![string match "#*" $text]} {
    if {[dict exists $seen $text]} {
      continue
    }
    dict set seen $text 1
  }
  lappend kept $text
  if {[string match "current_design *" $text]} {
    lappend kept "set_units -time ps -capacitance fF"
  }
}
set stream [open $::env(SDC_OUT) w]
puts $stream [join $kept \n]
close $stream
file delete $written
puts "handoff: [llength $kept] commands in $::env(SDC_OUT)"
