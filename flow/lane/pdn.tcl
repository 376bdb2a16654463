# Lane power grid

source [file join [file dirname [info script]] .. common.tcl]
open_stage
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set center_x [um [expr {([$die xMin] + [$die xMax]) / 2}]]
set center_y [um [expr {([$die yMin] + [$die yMax]) / 2}]]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Adds straps on one layer with VDD centered on the line at center and VSS
# half a pitch away; each net is a set of its own, so that a strap near the
# core's edge stays even where its partner would not fit
proc add_centered_straps {layer width pitch center start} {
  foreach net {VDD VSS} shift {0 0.5} {
    set position [expr {$center + $shift * $pitch}]
    set first [expr {$position - floor(($position - $start - $width / 2) / $pitch) * $pitch}]
    add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -nets $net \
      -offset [expr {$first - $start}]
  }
}

# rails and straps; the M6 straps are the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $pnr(rail_pitch) -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $pnr(rail_pitch) -offset 0 -followpins
add_centered_straps M5 $pnr(m5_width) $pnr(m5_pitch) $center_x [um [$core xMin]]
add_centered_straps M6 $pnr(m6_width) $pnr(m6_pitch) $center_y [um [$core yMin]]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Cover each memory with dense M5 straps of its own, since its whole current
# enters through the vias where M5 crosses its M4 supply bars.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $pnr(macro_masters) \
  -halo [list $pnr(macro_halo) $pnr(macro_halo)]
foreach net {VDD VSS} shift {0 0.5} {
  add_pdn_stripe -grid memories -layer M5 -width $pnr(macro_m5_width) -pitch $pnr(macro_m5_pitch) \
    -nets $net -offset [expr {$pnr(macro_m5_offset) + $shift * $pnr(macro_m5_pitch)}]
}
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

# Replace the vias on the memories' M4 bars with ones whose M4 pad is three
# minimum widths tall. The generated pads fill the bar's height of four
# (0.096 um), which rule M4.W.3 forbids where the memory's own drawing is
# absent, as in the top's GDS.
set tech [ord::get_db_tech]
set bar_via [odb::dbVia_create $block memory_bar_via]
odb::dbBox_create $bar_via [$tech findLayer M4] [dbu -0.108] [dbu -0.036] [dbu 0.108] [dbu 0.036]
odb::dbBox_create $bar_via [$tech findLayer M5] [dbu -0.108] [dbu -0.023] [dbu 0.108] [dbu 0.023]
foreach x {-0.058 0.0 0.058} {
  odb::dbBox_create $bar_via [$tech findLayer V4] [dbu [expr {$x - 0.012}]] [dbu -0.012] \
    [dbu [expr {$x + 0.012}]] [dbu 0.012]
}
set replaced 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL"} {
        continue
      }
      set via [$box getBlockVia]
      if {[[$via getBottomLayer] getName] ne "M4" || [[$via getTopLayer] getName] ne "M5"} {
        continue
      }
      set bar 0
      foreach shape [$via getBoxes] {
        if {[[$shape getTechLayer] getName] eq "M4" && [$shape getDY] == [dbu 0.096]} {
          set bar 1
        }
      }
      if {!$bar} {
        continue
      }
      lassign [$box getViaXY] x y
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $bar_via $x $y STRIPE
      incr replaced
    }
  }
}
puts "pdn: $replaced vias on memory bars rebuilt with three-width M4 pads"

# Strap centers of one net on one layer, in microns across the straps; the
# straps over the memories, which are wider, are left out, as they are no
# supply pins and no signal needs M5 over a memory
proc strap_centers {net_name layer width} {
  set centers {}
  set net [[ord::get_db_block] findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
        continue
      }
      if {[[$box getTechLayer] getDirection] eq "VERTICAL"} {
        if {[$box getDX] < [$box getDY] && [$box getDX] == [dbu $width]} {
          lappend centers [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        }
      } elseif {[$box getDY] < [$box getDX] && [$box getDY] == [dbu $width]} {
        lappend centers [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  return [lsort -unique -real $centers]
}

# check that the straps mirror onto themselves about both center lines
foreach {layer center width} [list M5 $center_x $pnr(m5_width) M6 $center_y $pnr(m6_width)] {
  foreach net {VDD VSS} {
    set centers [strap_centers $net $layer $width]
    foreach position $centers {
      set mirror [expr {2 * $center - $position}]
      set found 0
      foreach other $centers {
        if {abs($other - $mirror) < 0.001} {
          set found 1
        }
      }
      if {!$found} {
        error [format "pdn: %s strap at %.3f on %s has no mirror at %.3f" $net $position $layer $mirror]
      }
    }
    set count($layer,$net) [llength $centers]
  }
}

# Share of the layer's tracks that no strap blocks, spacing to wide metal included
proc free_track_share {layer width pitch} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set wire [um [$tech_layer getWidth]]
  set spacing 0.072
  set grid [[ord::get_db_block] findTrackGrid $tech_layer]
  set die [[ord::get_db_block] getDieArea]
  if {[$tech_layer getDirection] eq "VERTICAL"} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set straps [concat [strap_centers VDD $layer $width] [strap_centers VSS $layer $width]]
  set reach [expr {$width / 2 + $wire / 2 + $spacing}]
  set blocked 0
  foreach track $tracks {
    set position [um $track]
    foreach strap $straps {
      if {abs($position - $strap) < $reach - 1e-6} {
        incr blocked
        break
      }
    }
  }
  return [expr {1.0 - double($blocked) / [llength $tracks]}]
}

set m5_free [free_track_share M5 $pnr(m5_width) $pnr(m5_pitch)]
set m6_free [free_track_share M6 $pnr(m6_width) $pnr(m6_pitch)]
write_figures $reports/pdn.txt [list \
  m5_straps "$count(M5,VDD) VDD $count(M5,VSS) VSS, pitch $pnr(m5_pitch)" \
  m6_straps "$count(M6,VDD) VDD $count(M6,VSS) VSS, pitch $pnr(m6_pitch)" \
  m5_free_tracks [format %.3f $m5_free] \
  m6_free_tracks [format %.3f $m6_free]]
if {$m5_free < $pnr(free_tracks) || $m6_free < $pnr(free_tracks)} {
  error "pdn: fewer than $pnr(free_tracks) of the M5 or M6 tracks are free"
}

save_stage
