# Global placement

source [file join [file dirname [info script]] common.tcl]
open_stage
read_constraints $::env(SDC)
set_routing_layers -signal $pnr(min_layer)-$pnr(max_layer)

global_placement -timing_driven -routability_driven -density $pnr(place_density)

# add the spare groups over the placed logic
source $flow_dir/spares.tcl

save_stage
write_def $::env(DEF_OUT)
