# Scan flop swap

source [file join [file dirname [info script]] common.tcl]
open_stage
set db [ord::get_db]
set block [ord::get_db_block]

# find the scan enable and make a constant for the scan inputs
set enable [$block findBTerm scan_en]
if {$enable eq "NULL" || [$enable getNet] eq "NULL"} {
  error "scan: no net on port scan_en"
}
set enable_net [$enable getNet]
set tie_net [odb::dbNet_create $block scan_tie_low]
set tie [odb::dbInst_create $block [$db findMaster $kit(tie_low)] scan_tie_low]
[$tie findITerm L] connect $tie_net

# swap each plain flop for its twin under the same name and nets
set swapped 0
set left {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set twin [scan_twin $master]
  if {$twin eq ""} {
    if {[regexp $kit(flop_pattern) $master]} {
      lappend left "[$inst getName] ($master)"
    }
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
  foreach {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $enable_net
  [$inst findITerm SI] connect $tie_net
  incr swapped
}

# stop on flops that have no twin
set exempt {}
foreach entry $left {
  foreach pattern $pnr(scan_exempt) {
    if {[string match $pattern [lindex $entry 0]]} {
      lappend exempt $entry
    }
  }
}
puts "scan: $swapped flops swapped, [llength $exempt] exempt"
if {[llength $left] > [llength $exempt]} {
  error "scan: flops without a scan twin: [lrange $left 0 9]"
}
write_figures $reports/scan.txt [list scan_flops $swapped exempt_flops [llength $exempt]]

save_stage
