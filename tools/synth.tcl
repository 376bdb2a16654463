# Synthesis of one level

# Take the level and its settings from the command line
lassign $argv top file_list sdc_file out_dir
if {$out_dir eq ""} {
  error "usage: synth.tcl TOP FILE_LIST SDC OUT_DIR \[blackbox=MODULE\] \[view=LIB\] \[async_resets=1\]"
}
set blackboxes {}
set views {}
set async_resets 0
foreach word [lrange $argv 4 end] {
  lassign [split $word =] key value
  switch -- $key {
    blackbox { lappend blackboxes $value }
    view { lappend views $value }
    async_resets { set async_resets $value }
    default { error "synth.tcl: unknown setting $word" }
  }
}
file mkdir $out_dir
puts "synth: $top from $file_list under $sdc_file into $out_dir"

# Read the cell libraries, then the macros and block views
source [file join [file dirname [info script]] libraries.tcl]
read_liberty {*}$cell_libs
read_liberty {*}$macro_libs {*}$views

# Bar the cells that the layout platform bars
# Scan cells and clock gates enter only through the scan swap or an instance in the RTL.
set barred {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DHL* DLL*}

# Bar flops without a scan twin
# Only DFFHQN and DFFLQN have one (SDFH and SDFL), which the scan swap after the floorplan needs.
# A flop with asynchronous clear has none, so it is allowed only where reset synchronizers need it.
lappend barred DFFHQx4* DFFLQx4*
if {!$async_resets} {
  lappend barred DFFASRHQN*
}
set_dont_use $barred

# Keep every register as written, never its complement
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Collect the sources of the file list
set sources {}
set include_dirs {}
set handle [open $file_list]
foreach line [split [read $handle] \n] {
  regsub {(//|#).*} $line {} line
  foreach word $line {
    if {[regexp {^\+incdir\+(.*)} $word -> dirs]} {
      lappend include_dirs {*}[split [string trimright $dirs +] +]
    } elseif {[string index $word 0] ni {- +}} {
      lappend sources $word
    }
  }
}
close $handle

# Read the design
set rtl_options [list -top $top]
foreach dir $include_dirs {
  lappend rtl_options -include $dir
}
foreach module $blackboxes {
  lappend rtl_options -blackbox $module
}
puts "synth: [llength $sources] sources, black boxes {$blackboxes}, views {$views}"
read_rtl {*}$rtl_options {*}$sources
set_thread_count [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]

# Read the constraints, which source the sign-off helper
read_sdc -read_dir /opt/signoff $sdc_file

# Time ports from the register clock edge
# The port budgets count from the mean clock arrival at the registers, but without a latency the
# estimate would start inputs at the clock source and credit them with the depth of the tree.
set_clock_latency 0 [all_clocks]

# Derate late cell delays 5% beyond the constraints to leave room for what placement loses
set_timing_derate -late -cell_delay 1.10

# Aim the layout estimate below the period and derate it, since the estimate
# alone stops relaxing a path when it just meets the clock
set_layout_estimate -figures {derate 0.1 aim 0.965}

# Keep instantiated clock gates, also those that are always enabled
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "synth: [llength $gates] clock gates kept"
if {[llength $gates]} {
  set_dont_touch $gates
}

# Write the reference for the equivalence check
write_reference -findings $out_dir/reference.findings $out_dir/reference.v

# Build and write the netlist with the stages for the equivalence check
file delete -force $out_dir/stages
synthesize -effort high -stages $out_dir/stages
write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.tsv

# Write the reports
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 50 -format end > $out_dir/endpoints.rpt
report_checks -path_count 10 > $out_dir/paths.rpt
report_check_types -violators > $out_dir/electrical.rpt
report_self_check > $out_dir/self_check.rpt

# Count cells and area by kind and threshold flavour, macros and black boxes apart
set counts [dict create cells 0 registers 0 buffers 0 blocks 0 LVT 0 RVT 0 SLVT 0]
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set area [get_property $cell area]
  if {$area eq ""} {
    set area 0.0
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
    dict incr counts blocks
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  dict incr counts cells
  dict incr counts [dict get {L LVT R RVT SL SLVT} $flavour]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(DFF|SDF)} $master]} {
    dict incr counts registers
  }
  if {[regexp {^(BUF|HB|TIE)} $master]} {
    dict incr counts buffers
  }
}
set handle [open $out_dir/summary.rpt w]
dict for {name count} $counts {
  puts $handle [format "%-14s %d" [string tolower $name] $count]
}
puts $handle [format "%-14s %d" logic_cells [expr {[dict get $counts cells] - [dict get $counts buffers]}]]
puts $handle [format "%-14s %.1f%%" slvt_share [expr {100.0 * [dict get $counts SLVT] / max(1, [dict get $counts cells])}]]
puts $handle [format "%-14s %.2f" cell_area_um2 $cell_area]
puts $handle [format "%-14s %.2f" macro_area_um2 $macro_area]
puts $handle [format "%-14s %.1f" ideal_wns_ps [worst_slack]]
puts $handle [format "%-14s %.1f" ideal_tns_ps [total_negative_slack]]
close $handle
set handle [open $out_dir/summary.rpt]
puts -nonewline [read $handle]
close $handle
