# Tap cells

source [file join [file dirname [info script]] common.tcl]
open_stage

tapcell -distance $pnr(tap_distance) -tapcell_master $kit(tap) -endcap_master $kit(tap) \
  -halo_width_x $pnr(macro_halo) -halo_width_y $pnr(macro_halo)

save_stage
