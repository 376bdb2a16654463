# Floorplan

source [file join [file dirname [info script]] common.tcl]

# read the netlist
read_physical
read_timing_views slow
read_verilog $::env(NETLIST)
link_design $design
set db [ord::get_db]

# sum the areas, with every flop counted as its scan twin
set cell_area 0.0
set macro_area 0.0
set block_area 0.0
set block_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {[$master getName] in $pnr(blocks)} {
      set block_area [expr {$block_area + [master_area $master]}]
      set block_width [um [$master getWidth]]
      set block_height [um [$master getHeight]]
      incr block_count
    } else {
      set macro_area [expr {$macro_area + [master_area $master]}]
    }
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}
set margin $pnr(core_margin)
set row 0.27
set site 0.054

# size the lane core from its utilization and aspect ratio
if {$pnr(blocks) eq ""} {
  set core_area [expr {($cell_area + $macro_area) / $pnr(utilization)}]
  set core_height [snap_up [expr {sqrt($core_area / $pnr(aspect))}] $row]
  set core_width [snap_up [expr {$core_area / $core_height}] $site]
  set die_width [expr {$core_width + 2 * $margin}]
  set die_height [expr {$core_height + 2 * $margin}]
}

# size the top as a 2:1 die whose core, less the blocks, meets the utilization;
# a die h high has a core of (2h - 2m)(h - 2m) for a margin m
if {$pnr(blocks) ne ""} {
  set needed [expr {($cell_area + $macro_area) / $pnr(utilization) + $block_area}]
  set die_height [expr {(6 * $margin + sqrt(36 * $margin ** 2 - 8 * (4 * $margin ** 2 - $needed))) / 4}]
  set tight_height [expr {($die_height - $pnr(channel)) / 2 - $margin}]
  set tight_width [expr {$block_area / $block_count / $tight_height}]
  puts [format "floorplan: blocks of %.2f x %.2f um (aspect %.3f) would fill this die" \
    $tight_width $tight_height [expr {$tight_width / $tight_height}]]
  set fit_height [expr {2 * $block_height + $pnr(channel) + 2 * $margin}]
  set fit_width [expr {2 * $block_width + $pnr(column_min) + 2 * $margin}]
  if {$die_height < $fit_height || 2 * $die_height < $fit_width} {
    puts "floorplan: the blocks need a larger die than the utilization gives"
    set die_height [expr {max($fit_height, $fit_width / 2)}]
  }
  set die_height [snap_up $die_height $row]
  set die_width [expr {2 * $die_height}]
  set core_width [expr {$die_width - 2 * $margin}]
  set core_height [expr {$die_height - 2 * $margin}]
  set core_area [expr {$core_width * $core_height}]
}

# hold the die to the outline frozen with the RTL, where one is set, and
# report the utilization that it gives
if {[info exists pnr(die)]} {
  lassign $pnr(die) frozen_width frozen_height
  puts [format "floorplan: die frozen at %.3f x %.3f um, against %.3f x %.3f from the utilization" \
    $frozen_width $frozen_height $die_width $die_height]
  set die_width $frozen_width
  set die_height $frozen_height
  set core_width [expr {$die_width - 2 * $margin}]
  set core_height [expr {$die_height - 2 * $margin}]
  set core_area [expr {$core_width * $core_height}]
}

initialize_floorplan -site $kit(site) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

# make the tracks
foreach {layer grid} $kit(tracks) {
  lassign $grid x_offset x_pitch y_offsets y_pitch
  foreach y_offset $y_offsets {
    make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
  }
}

# report the figures
set free_area [expr {$core_area - $block_area}]
write_figures $reports/floorplan.txt [list \
  die_um [format "%.3f x %.3f" $die_width $die_height] \
  core_um [format "%.3f x %.3f" $core_width $core_height] \
  cell_area_um2 [format %.1f $cell_area] \
  macro_area_um2 [format %.1f $macro_area] \
  block_area_um2 [format %.1f $block_area] \
  utilization [format %.4f [expr {($cell_area + $macro_area) / $free_area}]]]

save_stage
