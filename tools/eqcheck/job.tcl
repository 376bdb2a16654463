# Equivalence job for one level

# Paths in the job count from the level's build folder, and the synthesis results lie one folder below it.
lassign $argv top level_dir clocks
if {$clocks eq ""} {
  error "usage: tclsh job.tcl TOP LEVEL_DIR CLOCKS"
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
puts "  - [quoted [list $folder/$top.v $folder/reference.v.boxes]]"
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
puts "hints: [quoted [list $folder/stages]]"
puts "threads: 4"
puts "budget_wall_s: 3600"
puts "report_json: '$folder/eqcheck.json'"
puts "log_file: '$folder/eqcheck.log'"
