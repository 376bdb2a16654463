# Block views

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/timing.tcl
set corner $::env(CORNER)
open_stage $corner
read_tree_constraints $::env(VIEW_SDC) 0
read_spef $::env(SPEF_IN)

# write the timing of this corner alone, and the outline once
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner $::env(VIEW_OUT)/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)/$design.lef
}
