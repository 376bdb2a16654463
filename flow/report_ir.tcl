# Static IR drop estimate

source [file join [file dirname [info script]] common.tcl]
open_stage typical
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $pnr(min_layer)-$pnr(max_layer)
if {[info exists ::env(SPEF_IN)]} {
  read_spef $::env(SPEF_IN)
} else {
  estimate_parasitics -placement
}

# Give each layer its sheet resistance, which is the kit's resistance per
# micron at minimum width, and each cut the kit's value
set tech [ord::get_db_tech]
set stream [open $kit(rc_script)]
set rules [read $stream]
close $stream
foreach {line kind name ohms} [regexp -all -inline -line {^set_layer_rc -(layer|via) (\S+) -resistance (\S+)} $rules] {
  set layer [$tech findLayer $name]
  if {$kind eq "layer"} {
    $layer setResistance [expr {$ohms * 1000 * [um [$layer getWidth]]}]
  } else {
    $layer setResistance [expr {$ohms * 1000}]
  }
  set sheet($name) [$layer getResistance]
}

# M8, M9 and their cuts have no values in the kit's rules, so they take
# those of M7 and V8
foreach {name like} {M8 M7 M9 M7 V9 V8} {
  [$tech findLayer $name] setResistance $sheet($like)
}

# Take each instance's power from a table of a simulated workload where one
# is given, else from the default switching activity; a cell that the table
# lacks keeps the computed power
if {[info exists ::env(POWER_TABLE)]} {
  set stream [open $::env(POWER_TABLE)]
  gets $stream
  set given 0
  while {[gets $stream line] >= 0} {
    lassign [split $line \t] name master internal switching leakage total
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL" && $total > 0} {
      set_pdnsim_inst_power -inst [$inst getName] -power $total
      incr given
    }
  }
  close $stream
  puts "report_ir: power of $given instances from $::env(POWER_TABLE)"
}

# supply of the typical corner
set volts 0.7
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0
set figures {}
foreach net {VDD VSS} {
  set file $reports/ir_$net.csv

  # feed the net at listed points where a source file is given, else over its pins
  if {[info exists ::env(SOURCES_$net)]} {
    analyze_power_grid -net $net -voltage_file $file -vsrc $::env(SOURCES_$net)
  } else {
    analyze_power_grid -net $net -voltage_file $file
  }

  # find the worst pin of a cell and of a macro
  set stream [open $file]
  gets $stream
  array set worst {cell 0.0 macro 0.0}
  array set where {cell "" macro ""}
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] instance terminal layer x y voltage
    set drop [expr {$net eq "VDD" ? $volts - $voltage : $voltage}]
    set inst [[ord::get_db_block] findInst $instance]
    set kind [expr {$inst ne "NULL" && [[$inst getMaster] isBlock] ? "macro" : "cell"}]
    if {$drop > $worst($kind)} {
      set worst($kind) $drop
      set where($kind) "$instance at $x $y"
    }
  }
  close $stream
  foreach kind {cell macro} {
    lappend figures ${net}_${kind}_drop_mv [format %.2f [expr {$worst($kind) * 1000}]] \
      ${net}_${kind}_drop_pct [format %.3f [expr {100 * $worst($kind) / $volts}]] \
      ${net}_${kind}_worst $where($kind)
  }
}
write_figures $reports/ir.txt $figures
