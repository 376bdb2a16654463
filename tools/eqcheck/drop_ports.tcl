# Netlist copy without some outputs

lassign $argv netlist copy
set ports [lrange $argv 2 end]
if {[llength $ports] == 0} {
  error "usage: tclsh drop_ports.tcl NETLIST COPY PORT..."
}
set handle [open $netlist]
set text [read $handle]
close $handle

# Take the ports out of the header of the first module
if {![regexp -indices {\mmodule\s+\w+\s*\(([^;]*)\)\s*;} $text -> header]} {
  error "drop_ports: no module header in $netlist"
}
lassign $header first last
set names [lmap name [split [string range $text $first $last] ,] {string trim $name}]
set kept [lmap name $names {expr {$name in $ports ? [continue] : $name}}]
if {[llength $names] - [llength $kept] != [llength $ports]} {
  error "drop_ports: the header of $netlist lacks some of {$ports}"
}
set text [string replace $text $first $last [join $kept ",\n    "]]

# Declare them as wires
foreach port $ports {
  if {![regexp {^\w+$} $port]} {
    error "drop_ports: $port is not a plain name"
  }
  set declaration "(\n\\s*)output(\\s+(?:wire\\s+)?(?:\\\[\[^\]\]*\\\]\\s*)?$port\\s*;)"
  if {[regexp -all $declaration $text] != 1} {
    error "drop_ports: $netlist has no single output declaration of $port"
  }
  regsub $declaration $text {\1wire\2} text
}

set handle [open $copy w]
puts -nonewline $handle $text
close $handle
puts "drop_ports: $copy without [join $ports {, }]"
