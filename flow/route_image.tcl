# Routed layout picture

source [file join [file dirname [info script]] common.tcl]
read_physical
read_def $::env(DEF_IN)
set block [ord::get_db_block]

# Mark each spare group with a box on the top layer, which carries no
# signal, since the viewer cannot highlight cells without a window. The
# boxes stay in this session and never reach the layout.
set outlines [dict create]
foreach inst [$block getInsts] {
  if {![regexp "^($pnr(spare_prefix)_r\\d+c\\d+)_" [$inst getName] -> group]} {
    continue
  }
  set box [$inst getBBox]
  set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[dict exists $outlines $group]} {
    lassign [dict get $outlines $group] x0 y0 x1 y1
    set outline [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
  dict set outlines $group $outline
}
set marker_layer [lindex [[ord::get_db_tech] getLayers] end]
set margin [dbu 2.0]
dict for {group outline} $outlines {
  lassign $outline x0 y0 x1 y1
  odb::dbObstruction_create $block $marker_layer [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
    [expr {$x1 + $margin}] [expr {$y1 + $margin}]
}
puts "route_image: [dict size $outlines] spare groups marked on [$marker_layer getName]"

# draw the signal wires over the cells at a fixed, small width
save_image -width $pnr(image_width) -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {{Instances/Physical/Fill cell} false} \
  $::env(IMAGE_OUT)
