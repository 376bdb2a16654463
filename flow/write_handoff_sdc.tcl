# Hand-off constraints of one mode at one corner

source [file join [file dirname [info script]] common.tcl]

# Open the final layout with its parasitics at one corner, as the sign-off
# times it. The port budgets count from the register nearest this corner's
# mean clock arrival; another corner picks another register, whose early and
# late arrivals differ from this one's by a picosecond or two, and a path
# from an input port to an output port counts from the late arrival at one
# end and the early arrival at the other. Each corner therefore gets a file
# of its own.
set corner $::env(CORNER)
open_stage $corner
read_spef $::env(SPEF_IN)

# resolve the port budgets behind the built tree
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
set written $::env(SDC_OUT).written
write_sdc $written

# The writer names this corner's library in each set_driving_cell. Drop it,
# so that the file reads with the cell names alone, keep one copy of any
# repeated command, and state the units, which are those of the kit's Liberty.
set stream [open $written]
set lines [split [string trimright [read $stream]] \n]
close $stream
set kept {}
set seen {}
set command {}
set references {}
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
  if {[regexp {\-clock \[get_clocks \{([^\}]+)\}\].*\-reference_pin \[get_pins \{([^\}]+)\}\]} $text -> clock pin]} {
    dict set references $clock $pin 1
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
if {![dict size $references]} {
  error "handoff: no port budget of $::env(MODE_SDC) counts from a reference pin at $corner"
}
dict for {clock pins} $references {
  puts "handoff: $clock budgets at $corner count from [join [dict keys $pins] {, }]"
}
set stream [open $::env(SDC_OUT) w]
puts $stream [join $kept \n]
close $stream
file delete $written
puts "handoff: [llength $kept] commands in $::env(SDC_OUT)"
