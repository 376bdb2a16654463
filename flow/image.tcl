# Layout picture

source [file join [file dirname [info script]] common.tcl]
read_physical
read_def $::env(DEF_IN)

# draw cells, macros and pins without the power grid, at a scale that shows
# single cells
set width [expr {max(1600, int([ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]] / 0.11))}]
if {[info exists ::env(IMAGE_WIDTH)]} {
  set width $::env(IMAGE_WIDTH)
}
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(IMAGE_OUT)
