# Netlist copy with the lockup latches as buffers

lassign $argv netlist copy latch buffer
if {$buffer eq ""} {
  error "usage: tclsh open_lockups.tcl NETLIST COPY LATCH_CELL BUFFER_CELL"
}
set handle [open $netlist]
set text [read $handle]
close $handle

# Replace each lockup latch with a buffer from D to Q
# A lockup latch drives only scan inputs, which scan_en at 0 leaves unread, and it has no partner in the RTL, so
# the proof with the control rule on takes it as a buffer.
set pattern "$latch\\s+(scan_lockup_\\d+)\\s*\\(\\s*\\.CLK\\(\[^()\]*\\),\\s*\\.D\\((\[^()\]*)\\),\\s*\\.Q\\((\[^()\]*)\\)\\);"
set count [regsub -all $pattern $text "$buffer \\1 (.A(\\2),\n    .Y(\\3));" text]
set left [regexp -all "\\m$latch\\M" $text]
if {$left > 0} {
  error "open_lockups: $left instances of $latch in $netlist are not plain lockup latches"
}
if {$count == 0} {
  error "open_lockups: $netlist has no lockup latch"
}

set handle [open $copy w]
puts -nonewline $handle $text
close $handle
puts "open_lockups: $copy with $count lockup latches as $buffer"
