# Early and late clock arrival at each register of clk and hclk, at one
# corner, on the final layout under one mode's constraints; the register
# filter is the one that the port budgets count from. Writes "CLOCK PIN
# EARLY LATE" lines in ps to $OUT. Run as a layout session with the flow's
# environment (runs/handoff-1.rst).

source [file join [file dirname [info script]] .. flow common.tcl]
open_stage $::env(CORNER)
read_spef $::env(SPEF_IN)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
set stream [open $::env(OUT) w]
set count 0
foreach clock {clk hclk} {
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} {
      continue
    }
    if {[llength [get_pins -quiet -of_objects $cell -filter "direction == output && is_clock"]]} {
      continue
    }
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      error "arrivals: no arrival of $clock at [get_full_name $pin]"
    }
    puts $stream "$clock [get_full_name $pin] $early $late"
    incr count
  }
}
close $stream
puts "arrivals: $count registers in $::env(OUT)"
