# Top power grid and bumps

source [file join [file dirname [info script]] .. common.tcl]
open_stage
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set center_x [expr {$die_width / 2}]
set center_y [expr {$die_height / 2}]
lassign $pnr(keepout) keep_x0 keep_y0 keep_x1 keep_y1
set keep_x0 [expr {$center_x + $keep_x0}]
set keep_x1 [expr {$center_x + $keep_x1}]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, the cells' straps on M5 and M6, and the mesh on M7 and M8; each set
# has its VDD strap a quarter pitch in and its VSS strap half a pitch on
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $pnr(rail_pitch) -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $pnr(rail_pitch) -offset 0 -followpins
foreach layer {M5 M6 M7 M8} {
  set width $pnr([string tolower $layer]_width)
  set pitch $pnr([string tolower $layer]_pitch)
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch \
    -spacing [expr {$pitch / 2 - $width}] -starts_with POWER -offset [expr {$pitch / 4}]
}

# double the M7 straps around the keep-out with a set on the whole pitch
foreach {layer start low high} [list M7 $core_x0 [expr {$keep_x0 - $pnr(keepout_band)}] \
    [expr {$keep_x1 + $pnr(keepout_band)}]] {
  set width $pnr([string tolower $layer]_width)
  set pitch $pnr([string tolower $layer]_pitch)
  set first [expr {ceil(($low - $start) / $pitch) * $pitch}]
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch \
    -spacing [expr {$pitch / 2 - $width}] -starts_with POWER -offset $first \
    -number_of_straps [expr {int(ceil(($high - $start - $first) / $pitch))}]
}

# M9 runs in pairs under each bump column, VDD west of the column's center
set m9_vdd [expr {$center_x + $pnr(bump_pitch) / 2 - $pnr(m9_pitch) / 4 - $core_x0}]
add_pdn_stripe -grid core -layer M9 -width $pnr(m9_width) -pitch $pnr(m9_pitch) \
  -spacing [expr {$pnr(m9_pitch) / 2 - $pnr(m9_width)}] -starts_with POWER \
  -offset [expr {$m9_vdd - floor($m9_vdd / $pnr(m9_pitch)) * $pnr(m9_pitch)}]

# vias, spaced for the deck's cut rules above M6
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the lanes at their M6 straps. The top's own M6 straps end a halo
# short of a lane, since ending at its edge left them closer to the lane's
# M6 pins than the end-of-line spacing allows.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells $pnr(blocks) -grid_over_boundary \
  -halo $pnr(lane_halo)
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

# Cover the lanes with M7 straps of their own, which carry no signal there.
# The sign-off's IR analysis takes each lane's current to enter its M6 pins
# on the lane's vertical center line, so a VSS strap straddles that line in
# every orientation, a VDD strap stands beside it, and the nets alternate
# outward from the pair.
set lane_width [um [[[ord::get_db] findMaster [lindex $pnr(blocks) 0]] getWidth]]
set lane_center [expr {$lane_width / 2}]
set step [expr {$pnr(lane_m7_pitch) / 2}]
set right [expr {$pnr(lane_m7_width) / 2 - $pnr(lane_m7_overlap)}]
set left [expr {$pnr(lane_m7_width) + $pnr(lane_m7_gap) - $right}]
set count [expr {int(floor(($lane_center - $pnr(lane_m7_width) - $left - $step) / $pnr(lane_m7_pitch))) + 1}]
foreach {net side start} [list VDD -1 $left VSS -1 [expr {$left + $step}] \
    VSS 1 $right VDD 1 [expr {$right + $step}]] {
  if {$side < 0} {
    set offset [expr {$lane_center - $start - ($count - 1) * $pnr(lane_m7_pitch)}]
  } else {
    set offset [expr {$lane_center + $start}]
  }
  add_pdn_stripe -grid lanes -layer M7 -width $pnr(lane_m7_width) -nets $net \
    -pitch $pnr(lane_m7_pitch) -offset $offset -number_of_straps $count
}
add_pdn_connect -grid lanes -layers {M7 M8}

# Cover each fold bank with dense M5 straps of its own, since its whole
# current enters through the vias where M5 crosses its M4 supply bars.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $pnr(macro_masters) \
  -halo [list $pnr(macro_halo) $pnr(macro_halo)]
foreach net {VDD VSS} shift {0 0.5} {
  add_pdn_stripe -grid memories -layer M5 -width $pnr(macro_m5_width) -pitch $pnr(macro_m5_pitch) \
    -nets $net -offset [expr {$pnr(macro_m5_offset) + $shift * $pnr(macro_m5_pitch)}]
}
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen -dont_add_pins

# Run Pad straps east to west between the bump rows, a VDD and a VSS strap
# in each gap, since M8 alone carried most of the drop from the pads to the
# lanes' center lines
set tech [ord::get_db_tech]
set pad [$tech findLayer Pad]
set m9 [$tech findLayer M9]
set half [expr {$pnr(bump_pad) / 2}]
set reach_y [expr {int(floor(($center_y - $half) / $pnr(bump_pitch) - 0.5))}]
# Keep the straps within the span that the M9 straps of both nets cover,
# since the grid generator ends each net's M9 at its last crossing below
set m9_low [um [$core yMin]]
set m9_high [um [$core yMax]]
foreach net_name {VDD VSS} {
  set net_low 1e30
  set net_high -1e30
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m9} {
        continue
      }
      set net_low [expr {min($net_low, [um [$box yMin]])}]
      set net_high [expr {max($net_high, [um [$box yMax]])}]
    }
  }
  set m9_low [expr {max($m9_low, $net_low)}]
  set m9_high [expr {min($m9_high, $net_high)}]
}
set gaps {}
set low $m9_low
for {set row [expr {-$reach_y - 1}]} {$row <= $reach_y} {incr row} {
  set y [expr {$center_y + ($row + 0.5) * $pnr(bump_pitch)}]
  if {$y - $half < 0 || $y + $half > $die_height} {
    continue
  }
  lappend gaps $low [expr {$y - $half}]
  set low [expr {$y + $half}]
}
lappend gaps $low $m9_high
set space $pnr(pad_spacing)
set straps {}
foreach {low high} $gaps {
  set width [expr {floor(($high - $low - 3 * $space) / 2 / 0.004) * 0.004}]
  foreach net_name {VDD VSS} start [list [expr {$low + $space}] [expr {$low + 2 * $space + $width}]] {
    set swire [lindex [[$block findNet $net_name] getSWires] 0]
    odb::dbSBox_create $swire $pad [$core xMin] [dbu $start] [$core xMax] [dbu [expr {$start + $width}]] STRIPE
    lappend straps $net_name $start [expr {$start + $width}]
  }
}

# Join each Pad strap to every M9 strap of its net beneath it, by one via
# that spans the strap's width. The kit's via rule draws 32 nm cuts, which
# the deck forbids (V9 cuts are 40 or 120 nm), so the via is drawn here, with
# cuts of 40 nm in eight columns across the M9 strap.
set pad_vias 0
foreach {net_name low high} $straps {
  set width [expr {$high - $low}]
  set name [format "pad_strap_via_%d" [dbu $width]]
  set via [$block findVia $name]
  if {$via eq "NULL"} {
    set via [odb::dbVia_create $block $name]
    set half_height [expr {$width / 2}]
    odb::dbBox_create $via $m9 [dbu -0.9] [dbu -$half_height] [dbu 0.9] [dbu $half_height]
    odb::dbBox_create $via $pad [dbu -0.9] [dbu -$half_height] [dbu 0.9] [dbu $half_height]
    set rows [expr {int(floor(($width - 0.2) / $pnr(pad_cut_pitch)))}]
    for {set column 0} {$column < 8} {incr column} {
      for {set row 0} {$row < $rows} {incr row} {
        set x [expr {-0.72 + 0.2 * $column}]
        set y [expr {-($rows - 1) * $pnr(pad_cut_pitch) / 2 + $row * $pnr(pad_cut_pitch) - 0.02}]
        odb::dbBox_create $via [$tech findLayer V9] [dbu $x] [dbu $y] [dbu [expr {$x + 0.04}]] [dbu [expr {$y + 0.04}]]
      }
    }
  }
  set swire [lindex [[$block findNet $net_name] getSWires] 0]
  set joined 0
  foreach strap [[$block findNet $net_name] getSWires] {
    foreach box [$strap getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m9 || [$box getDX] < [dbu $pnr(m9_width)]} {
        continue
      }
      if {[$box yMin] > [dbu $low] || [$box yMax] < [dbu $high]} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      odb::dbSBox_create $swire $via $x [dbu [expr {($low + $high) / 2}]] STRIPE
      incr pad_vias
      incr joined
    }
  }
  if {$joined == 0} {
    error [format "pdn: the %s Pad strap from %.3f to %.3f um meets no M9 strap" $net_name $low $high]
  }
}
puts "pdn: [expr {[llength $straps] / 3}] Pad straps in [expr {[llength $gaps] / 2}] gaps, $pad_vias vias to M9"

# clear M9 and Pad out of the fuse keep-out and block them there
set keep [odb::Rect [dbu $keep_x0] [dbu $keep_y0] [dbu $keep_x1] [dbu $keep_y1]]
set cleared {}
foreach name {M9 Pad} {
  lappend cleared [[ord::get_db_tech] findLayer $name]
}
set cut 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {![$keep overlaps $rect]} {
        continue
      }
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[$via getTopLayer] ni $cleared} {
          continue
        }
        odb::dbSBox_destroy $box
        incr cut
        continue
      }
      set layer [$box getTechLayer]
      if {$layer ni $cleared} {
        continue
      }

      # keep the parts of the shape outside the keep-out
      foreach {x0 y0 x1 y1} [list \
          [$box xMin] [$box yMin] [$box xMax] [$keep yMin] \
          [$box xMin] [$keep yMax] [$box xMax] [$box yMax] \
          [$box xMin] [expr {max([$box yMin], [$keep yMin])}] [$keep xMin] [expr {min([$box yMax], [$keep yMax])}] \
          [$keep xMax] [expr {max([$box yMin], [$keep yMin])}] [$box xMax] [expr {min([$box yMax], [$keep yMax])}]] {
        if {$x1 > $x0 && $y1 > $y0} {
          odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 STRIPE
        }
      }
      odb::dbSBox_destroy $box
      incr cut
    }
  }
}
set m9 [lindex $cleared 0]
foreach layer $cleared {
  odb::dbObstruction_create $block $layer [$keep xMin] [$keep yMin] [$keep xMax] [$keep yMax]
}
puts "pdn: $cut M9 and Pad shapes cut out of the keep-out"

# bumps on every site whose pad fits the die and misses the keep-out; each is
# a pin on its net's M9 strap under the pad
set half [expr {$pnr(bump_pad) / 2}]
set bumps {}
foreach net_name {VDD VSS} {
  set bterm($net_name) [odb::dbBTerm_create [$block findNet $net_name] $net_name]
  $bterm($net_name) setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
  $bterm($net_name) setIoType INOUT
}
# the M9 straps of each net, as drawn
foreach net_name {VDD VSS} {
  set m9_straps($net_name) {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m9} {
        continue
      }
      lappend m9_straps($net_name) [list [$box xMin] [$box xMax]]
    }
  }
  set m9_straps($net_name) [lsort -unique $m9_straps($net_name)]
}
set reach_x [expr {int(floor(($center_x - $half) / $pnr(bump_pitch) - 0.5))}]
set reach_y [expr {int(floor(($center_y - $half) / $pnr(bump_pitch) - 0.5))}]
for {set column [expr {-$reach_x - 1}]} {$column <= $reach_x} {incr column} {
  for {set row [expr {-$reach_y - 1}]} {$row <= $reach_y} {incr row} {
    set x [expr {$center_x + ($column + 0.5) * $pnr(bump_pitch)}]
    set y [expr {$center_y + ($row + 0.5) * $pnr(bump_pitch)}]
    if {$x - $half < 0 || $x + $half > $die_width || $y - $half < 0 || $y + $half > $die_height} {
      continue
    }
    if {$x + $half > $keep_x0 && $x - $half < $keep_x1 && $y + $half > $keep_y0 && $y - $half < $keep_y1} {
      continue
    }
    set net_name [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]

    # Make a pin of every strap of the net that lies under the pad, since
    # the pad lands on each of them. The pins take the straps' own edges,
    # which the grid generator has put on the manufacturing grid.
    set pins 0
    foreach strap $m9_straps($net_name) {
      lassign $strap strap_x0 strap_x1
      if {$strap_x0 < [dbu [expr {$x - $half}]] || $strap_x1 > [dbu [expr {$x + $half}]]} {
        continue
      }
      set pin [odb::dbBPin_create $bterm($net_name)]
      odb::dbBox_create $pin $m9 $strap_x0 [dbu [expr {$y - $half}]] $strap_x1 [dbu [expr {$y + $half}]]
      $pin setPlacementStatus FIRM
      incr pins
    }
    if {$pins == 0} {
      error [format "pdn: no %s strap on M9 under the bump at %.3f %.3f" $net_name $x $y]
    }
    lappend bumps [format "%s %.3f %.3f" $net_name $x $y]
  }
}

# list the bumps for the sign-off's supply points
set stream [open $reports/bumps.txt w]
puts $stream [join $bumps \n]
close $stream
write_figures $reports/pdn.txt [list \
  bumps [llength $bumps] \
  vdd_bumps [llength [lsearch -all $bumps VDD*]] \
  vss_bumps [llength [lsearch -all $bumps VSS*]] \
  keepout_um [format "%.3f %.3f %.3f %.3f" $keep_x0 $keep_y0 $keep_x1 $keep_y1] \
  m9_cut_shapes $cut]

save_stage
