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
