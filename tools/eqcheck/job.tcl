# Equivalence job for one level

# Paths in the job count from the level's build folder. The proof's inputs lie one folder below
# it, in synth/ for the synthesized netlist or in the folder of a layout stage.
lassign $argv top level_dir clocks stage
if {$clocks eq ""} {
  error "usage: tclsh job.tcl TOP LEVEL_DIR CLOCKS ?STAGE_FOLDER?"
}
set folder [expr {$stage eq "" ? "synth" : $stage}]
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

set netlist [expr {$stage eq "" ? "$folder/$top.v" : "$folder/$top.proof.v"}]
puts "input_paths:"
puts "  - [quoted [list $folder/reference.v $folder/reference.v.boxes]]"
puts "  - [quoted [list $netlist $folder/reference.v.boxes]]"
puts "verilog_design1_top: '$top'"
puts "verilog_design2_top: '$top'"
puts "liberty_files: [quoted [concat $cell_libs $macro_libs]]"
puts "mode: replace"
puts "golden_x: $golden_x"
puts "coarse_cells: true"
puts "clock: [quoted $clocks]"
puts "hints: [quoted [list synth/stages]]"

# Several clocks leave crossings to the timing constraints and the crossing check
set control_rule [expr {[llength $clocks] > 1 ? "off" : "on"}]

# Hold a layout netlist in functional mode
if {$stage ne ""} {
  puts "constants: {scan_en: 0}"
}
if {$control_rule eq "off"} {
  puts "control_rule: off"
}

puts "threads: 4"
puts "budget_wall_s: 300"
puts "budget_rss_gb: 8"
puts "report_json: '$folder/eqcheck.json'"
puts "log_file: '$folder/eqcheck.log'"
