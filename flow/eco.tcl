# Metal-only ECO

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/timing.tcl
source $flow_dir/held_route.tcl
open_corners
read_modes $::env(SDC) $::env(SHIFT_SDC)
set_routing_layers -signal $pnr(min_layer)-$pnr(max_layer) -clock $pnr(clock_min_layer)-$pnr(max_layer)
set block [ord::get_db_block]
set started [clock seconds]

proc progress {text} {
  puts "eco: $text ([expr {[clock seconds] - $::started}] s)"
}

# Differences between the instances and the base's list of names, masters and places
proc placement_faults {file} {
  set orients {N R0 S R180 W R90 E R270 FN MY FS MX FW MXR90 FE MYR90}
  set block [ord::get_db_block]
  set faults {}
  set listed 0
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    lassign $line name master x y orient
    incr listed
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend faults "$name is gone"
      continue
    }
    lassign [$inst getLocation] at_x at_y
    set now [[$inst getMaster] getName]
    if {$now ne $master || $at_x != $x || $at_y != $y || [$inst getOrient] ne [dict get $orients $orient]} {
      lappend faults "$name, $master at $x $y $orient in the base, is $now at $at_x $at_y [$inst getOrient]"
    }
  }
  close $stream
  set count [llength [$block getInsts]]
  if {$count != $listed} {
    lappend faults "the layout has $count instances and the base $listed"
  }
  return $faults
}

proc stop_on_faults {faults when} {
  if {[llength $faults]} {
    foreach fault [lrange $faults 0 19] {
      puts "eco: $fault"
    }
    error "eco: [llength $faults] placement differences $when"
  }
}

# Net that an edit names: a new net, the net on a pin or the net of a port
proc edit_net {kind name {pin ""}} {
  set block [ord::get_db_block]
  switch $kind {
    net {
      set net [$block findNet $name]
    }
    pin {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "eco: no instance $name"
      }
      set net [[$inst findITerm $pin] getNet]
    }
    port {
      set net [[$block findBTerm $name] getNet]
    }
    default {
      error "eco: unknown source $kind"
    }
  }
  if {$net eq "NULL"} {
    error "eco: $kind $name $pin has no net"
  }
  return $net
}

# Moves a pin to a net. The spares and their tie nets are dont_touch, which
# the move lifts for its own span alone.
proc move_pin {term net} {
  global touched
  set old [$term getNet]
  if {$old ne "NULL"} {
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    lappend touched [$old getName]
    $term disconnect
    $old setDoNotTouch $held
  }
  $term connect $net
  lappend touched [$net getName]
}

# check the base before any edit
stop_on_faults [placement_faults $::env(PLACEMENT)] "before the edits"
progress "base matches its place list"

# apply the edits in one session of the global router
global_route -start_incremental
set touched {}
set created 0
set attached 0
set stream [open $::env(EDITS)]
while {[gets $stream line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  set words [lassign $line operation]
  switch $operation {
    net {
      odb::dbNet_create $block [lindex $words 0]
      incr created
    }
    attach {
      set source [lassign $words name pin]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "eco: no instance $name"
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "eco: $name has no pin $pin"
      }
      set net [edit_net {*}$source]
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      move_pin $iterm $net
      $inst setDoNotTouch $held
      incr attached
    }
    port {
      set source [lassign $words name]
      set bterm [$block findBTerm $name]
      move_pin $bterm [edit_net {*}$source]
      incr attached
    }
    default {
      error "eco: unknown edit $operation"
    }
  }
}
close $stream
set touched [lsort -unique $touched]
progress "$created nets created, $attached pins attached, [llength $touched] nets touched"

# take the wires off every touched net, so that the router draws them anew
unroute_nets $block $touched
global_route -end_incremental
progress "global routes updated"

# Route the touched nets in detail with every other net held as special
# wiring, since the router otherwise moves neighbouring wires and clock trunks
# to make room
lassign [route_touched $block $touched $reports/eco_drc.rpt eco] rounds violations touched
progress "routed in detail in $rounds rounds, $violations violations"

# tie every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# check that nothing moved and every touched net has its wire, then write
stop_on_faults [placement_faults $::env(PLACEMENT)] "after routing"
set open_nets [unrouted $block $touched]
if {[llength $open_nets]} {
  error "eco: [llength $open_nets] touched nets have no wire: [lrange $open_nets 0 9]"
}
set antennas [check_antennas -report_file $reports/eco_antenna.rpt]
set stream [open $::env(TOUCHED_OUT) w]
puts $stream [join $touched \n]
close $stream
write_figures $reports/eco.txt [list nets_created $created pins_attached $attached \
  nets_rerouted [llength $touched] route_rounds $rounds router_violations $violations \
  antenna_violations $antennas instances [llength [$block getInsts]]]
save_stage
