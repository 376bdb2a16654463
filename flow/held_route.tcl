# Routing a few nets of a routed layout again, with every other wire held

# Hold every routed net outside the touched list as special wiring while the
# router runs, since the router otherwise moves neighbouring wires and clock
# trunks to make room. Each held net's own wire is set aside and put back
# unchanged afterwards by release_held.
proc hold_untouched {block touched} {
  set skip [dict create]
  foreach name $touched {
    dict set skip $name 1
  }
  set held {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $skip [$net getName]] || [$net getWire] eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] NONE
      }
    }
    $wire detach
    $net setSpecial
    lappend held $net $wire $swire
  }
  return $held
}

proc release_held {held} {
  foreach {net wire swire} $held {
    odb::dbSWire_destroy $swire
    $net clearSpecial
    $wire attach $net
  }
}

# Takes the wires off the named nets, inside a session of the global router
proc unroute_nets {block names} {
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# Routes the touched nets in detail with every other net held. A pin without
# an access point (DRT-1231) can stop the router; where it names touched nets,
# their wires are taken off again and the route is run again, and any other
# net stops the run. Returns the rounds, the router's violations and the
# touched nets, which a round may extend.
proc route_touched {block touched drc_report tag} {
  global pnr
  set held [hold_untouched $block $touched]
  puts "$tag: [expr {[llength $held] / 3}] untouched nets held as they are"
  set rounds 0
  while 1 {
    incr rounds
    if {![catch {detailed_route -output_drc $drc_report \
           -bottom_routing_layer $pnr(min_layer) -top_routing_layer $pnr(max_layer)} message]} {
      break
    }
    if {![string match *DRT-1231* $message] || $rounds >= 3} {
      release_held $held
      error $message
    }
    set blocked {}
    foreach word [regexp -all -inline {[^\s,;:()'"]+} $message] {
      set net [$block findNet $word]
      if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $word -> name pin]} {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [$inst findITerm $pin] ne "NULL"} {
          set net [[$inst findITerm $pin] getNet]
        }
      }
      if {$net ne "NULL" && [$net getName] ni $blocked} {
        lappend blocked [$net getName]
      }
    }
    if {![llength $blocked]} {
      release_held $held
      error "$tag: DRT-1231 names no net: $message"
    }
    set others [lmap name $blocked {expr {$name in $touched ? [continue] : $name}}]
    if {[llength $others]} {
      release_held $held
      error "$tag: DRT-1231 on untouched nets [join $others {, }], which the stage may not reroute"
    }
    puts "$tag: DRT-1231 on [join $blocked {, }]; their wires are taken off and the route runs again"
    global_route -start_incremental
    unroute_nets $block $blocked
    foreach name $blocked {
      if {$name ni $touched} {
        lappend touched $name
      }
    }
    global_route -end_incremental
  }
  set violations 0
  if {[file exists $drc_report]} {
    set stream [open $drc_report]
    set violations [regexp -all -line {^\s*violation type} [read $stream]]
    close $stream
  }
  release_held $held
  return [list $rounds $violations $touched]
}

# Touched nets with two pins or more and no wire
proc unrouted {block names} {
  set found {}
  foreach name $names {
    set net [$block findNet $name]
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins > 1 && [$net getWire] eq "NULL"} {
      lappend found $name
    }
  }
  return $found
}
