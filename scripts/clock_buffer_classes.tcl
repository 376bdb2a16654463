# Clock buffers by the sinks they drive

source [file join [file dirname [info script]] .. flow common.tcl]
source $flow_dir/timing.tcl
set out $::env(CLOCKS_OUT)
file mkdir $out
set started [clock seconds]

proc progress {text} {
  puts "clock classes: $text ([expr {[clock seconds] - $::started}] s)"
}

# time both corners in functional mode, on extracted wires where given
open_corners {slow fast}
set_mode func
read_tree_constraints $::env(SDC)
if {[info exists ::env(SPEF_IN)] && $::env(SPEF_IN) ne ""} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF_IN)
  }
  set wires extracted
} elseif {[info exists ::env(WIRES)] && $::env(WIRES) eq "global"} {
  estimate_parasitics -global_routing
  set wires "global routes"
} else {
  estimate_parasitics -placement
  set wires placement
}
set block [ord::get_db_block]
progress "[$block getName] on $wires wires"

# Kind of a clock sink or stage
proc sink_kind {iterm} {
  global kit pnr
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    return [expr {$name in $pnr(blocks) ? "lane" : "memory"}]
  }
  if {[string match $kit(clock_gate_pattern) $name]} {
    return gate
  }
  if {[regexp {^(BUF|INV|HB)} $name]} {
    return buffer
  }
  return register
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# Walk a clock from its port: each buffer's depth and direct loads, each
# sink's depth and the gate ahead of it
proc walk_clock {port} {
  global block buffer_depth buffer_loads buffer_clock sinks
  set net [[$block findBTerm $port] getNet]
  set visit [list $net 0 ""]
  while {[llength $visit]} {
    set visit [lassign $visit net depth gate]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set kind [sink_kind $iterm]
      if {$kind eq "buffer"} {
        set name [$inst getName]
        set buffer_depth($name) [expr {$depth + 1}]
        set buffer_clock($name) $port
        set buffer_loads($name) {}
        set next [output_net $inst]
        if {$next ne ""} {
          foreach load [$next getITerms] {
            if {[$load isInputSignal]} {
              lappend buffer_loads($name) [sink_kind $load]
            }
          }
          lappend visit $next [expr {$depth + 1}] $gate
        }
      } elseif {$kind eq "gate" && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks [list $port gate [$inst getName]/CLK $depth]
        set next [output_net $inst]
        if {$next ne ""} {
          lappend visit $next $depth [$inst getName]
        }
      } elseif {$kind in {register memory lane}} {
        lappend sinks [list $port $kind [$inst getName]/[[$iterm getMTerm] getName] $depth]
      }
    }
  }
}

# walk each clock from its port
set sinks {}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port $clock_ports {
  walk_clock $port
}

# Class of a clock buffer by its direct loads
proc buffer_class {name} {
  set loads [lsort -unique $::buffer_loads($name)]
  if {"lane" in $loads} {
    return lane_pins
  }
  if {"memory" in $loads} {
    return memory_pins
  }
  if {"gate" in $loads} {
    return clock_gates
  }
  if {$loads eq "buffer"} {
    return trunk
  }
  if {$loads eq "register"} {
    return registers
  }
  return mixed
}

# Arrival of a pin, late at the slow corner or early at the fast one, in ps
proc arrival {pin side} {
  set value [get_property [get_pins $pin] arrival_${side}_rise]
  return [expr {$value eq "" ? "" : double($value)}]
}

proc range {values} {
  set values [lmap value $values {expr {$value eq "" ? [continue] : $value}}]
  if {![llength $values]} {
    return "-"
  }
  return [format "%.1f to %.1f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# write the buffers with their class and depth
set stream [open $out/clock_buffers.tsv w]
puts $stream [join {buffer master clock class depth loads slow_in_ps fast_in_ps} \t]
set counts [dict create]
foreach name [lsort -dictionary [array names buffer_depth]] {
  set class [buffer_class $name]
  dict incr counts "$buffer_clock($name) $class"
  set inst [$block findInst $name]
  set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? [$iterm getMTerm] : [continue]}}] 0]
  set pin $name/[$input getName]
  puts $stream [join [list $name [[$inst getMaster] getName] $buffer_clock($name) $class $buffer_depth($name) \
    [llength $buffer_loads($name)] [format %.1f [arrival $pin max]] [format %.1f [arrival $pin min]]] \t]
}
close $stream

# sum up the buffers by class and the sinks by kind
set stream [open $out/clock_summary.txt w]
puts $stream "clock buffers by class"
foreach key [lsort [dict keys $counts]] {
  puts $stream [format "  %-5s %-14s %5d" {*}$key [dict get $counts $key]]
}
puts $stream "sinks by kind: count, buffer levels, arrival late at SS and early at FF (ps)"
set kinds [dict create]
foreach sink $sinks {
  lassign $sink port kind pin depth
  dict lappend kinds "$port $kind" [list $pin $depth]
}
foreach key [lsort [dict keys $kinds]] {
  set members [dict get $kinds $key]
  set depths [lmap member $members {lindex $member 1}]
  set pins [lmap member $members {lindex $member 0}]
  puts $stream [format "  %-5s %-9s %5d  levels %d to %d  SS %s  FF %s" {*}$key [llength $members] \
    [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths] \
    [range [lmap pin $pins {arrival $pin max}]] [range [lmap pin $pins {arrival $pin min}]]]
}

# add the power of the clock network from a sign-off power run, whose
# instance table gives watts, each buffer's switching being that of its net
if {[info exists ::env(POWER_TSV)] && $::env(POWER_TSV) ne ""} {
  set power [dict create]
  set table [open $::env(POWER_TSV)]
  set header [split [gets $table] \t]
  set columns [lsearch -all -inline -regexp $header {_w$}]
  while {[gets $table line] >= 0} {
    set fields [split $line \t]
    dict set power [lindex $fields [lsearch $header instance]] $fields
  }
  close $table
  set groups [dict create]
  foreach name [array names buffer_depth] {
    dict lappend groups "clock buffers" [string map {\\ ""} $name]
  }
  foreach sink $sinks {
    lassign $sink port kind pin
    if {$kind eq "gate"} {
      dict lappend groups "clock gates" [string map {\\ ""} [file dirname $pin]]
    }
  }
  puts $stream "clock network power (mW) from $::env(POWER_TSV)"
  dict for {group names} $groups {
    set found [lmap name $names {expr {[dict exists $power $name] ? [dict get $power $name] : [continue]}}]
    if {[llength $found] != [llength $names]} {
      error "clock classes: [expr {[llength $names] - [llength $found]}] $group missing from $::env(POWER_TSV)"
    }
    set line [format "  %-14s %5d" $group [llength $found]]
    foreach column $columns {
      set index [lsearch $header $column]
      set total [tcl::mathop::+ 0.0 {*}[lmap row $found {lindex $row $index}]]
      append line [format "  %s %.3f" [regsub {_w$} $column ""] [expr {$total * 1e3}]]
    }
    puts $stream $line
  }
}
close $stream

set stream [open $out/clock_summary.txt]
puts [read $stream]
close $stream
progress "tables in $out"
