# Spare cell power

source [file join [file dirname [info script]] .. flow common.tcl]
source $flow_dir/timing.tcl
open_stage typical
read_tree_constraints $::env(SDC)
read_spef $::env(SPEF_IN)

# Spare inputs are tied, so only the flops' clock pins toggle, at the
# clock's rate, and the gates draw leakage alone.
set spares [get_cells -quiet $pnr(spare_prefix)_r*]
set flops [get_cells -quiet -filter "ref_name =~ SDFH*" $pnr(spare_prefix)_r*]
if {![llength $spares] || ![llength $flops]} {
  error "spare power: no spare cells in $design"
}
report_power -instances $spares > $::env(POWER_OUT)/spare_power.rpt
report_power -instances $flops > $::env(POWER_OUT)/spare_flop_power.rpt

# Sums the internal, switching and leakage columns of an instance report
proc power_sums {file} {
  set sums {0.0 0.0 0.0 0.0}
  set rows 0
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] == 5 && [string is double -strict [lindex $words 0]]} {
      set sums [lmap sum $sums value [lrange $words 0 3] {expr {$sum + $value}}]
      incr rows
    }
  }
  close $stream
  return [list $rows {*}$sums]
}

lassign [power_sums $::env(POWER_OUT)/spare_power.rpt] rows internal switching leakage total
if {$rows != [llength $spares]} {
  error "spare power: $rows rows read for [llength $spares] spare cells"
}
lassign [power_sums $::env(POWER_OUT)/spare_flop_power.rpt] flop_rows flop_internal flop_switching flop_leakage flop_total
puts [format "spare power: %s, %d spare cells at TT: %.1f uW in all, %.1f nW of leakage" \
  $design $rows [expr {$total * 1e6}] [expr {$leakage * 1e9}]]
puts [format "spare power: %d spare flops draw %.1f uW on their clock pins" $flop_rows \
  [expr {($flop_internal + $flop_switching) * 1e6}]]
