# Equivalence job for one level

# Paths in the job count from the level's build folder, and the synthesis results lie one folder below it.
lassign $argv top level_dir clocks netlist
if {$clocks eq ""} {
  error "usage: tclsh job.tcl TOP LEVEL_DIR CLOCKS ?NETLIST?"
}
set folder synth
source [file join [file dirname [info script]] .. libraries.tcl]

# Loosen x handling only where the reference holds x
set golden_x free
set handle [open $level_dir/$folder/reference.findings]
foreach line [split [read $handle] \n] {
  if {[lindex $line 0] in {x undriven full_case parallel_case}} {
    set golden_x dont_care
  }
}
close $handle
if {$golden_x ne "free"} {
  puts stderr "job: the reference holds x, so the job takes golden_x: dont_care"
}

# Quote a list for the job file
proc quoted {items} {
  return "\[[join [lmap item $items {format '%s' $item}] {, }]\]"
}

puts "input_paths:"
puts "  - [quoted [list $folder/reference.v $folder/reference.v.boxes]]"
if {$netlist eq ""} {
  puts "  - [quoted [list $folder/$top.v $folder/reference.v.boxes]]"
} else {
  puts "  - [quoted [list $netlist $folder/reference.v.boxes]]"
}
puts "verilog_design1_top: '$top'"
puts "verilog_design2_top: '$top'"
puts "liberty_files: [quoted [concat $cell_libs $macro_libs]]"
puts "mode: replace"
puts "golden_x: $golden_x"
puts "coarse_cells: true"
puts "clock: [quoted $clocks]"

# Several clocks leave crossings to the timing constraints and the crossing check
if {[llength $clocks] > 1} {
  puts "control_rule: off"
}
# A layout netlist carries scan flops, compared in functional mode, and
# its registers no longer match the synthesis stages
if {$netlist eq ""} {
  puts "hints: [quoted [list $folder/stages]]"
} else {
  puts "constants: {scan_en: 0, test_mode: 0}"
  puts "reset: {rst_n: 0}"
  puts "reset_cycles: 2"
}
puts "threads: 4"
puts "budget_wall_s: 3600"
set out [expr {$netlist eq "" ? $folder : [file dirname $netlist]}]
puts "report_json: '$out/eqcheck.json'"
puts "log_file: '$out/eqcheck.log'"
