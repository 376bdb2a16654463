# Routed layout picture

source [file join [file dirname [info script]] common.tcl]
read_physical
read_def $::env(DEF_IN)

# draw the signal wires over the cells at a fixed, small width
save_image -width $pnr(image_width) -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {{Instances/Physical/Fill cell} false} \
  $::env(IMAGE_OUT)
