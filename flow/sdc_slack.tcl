# Worst slack of the final layout under one SDC and corner

source [file join [file dirname [info script]] common.tcl]
set corner $::env(CORNER)
file delete $::env(SLACK_OUT)

# open the final layout with its parasitics, as the sign-off times it
open_stage $corner
read_spef $::env(SPEF_IN)

# read the constraints behind the built tree
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# write the worst setup and hold slack in ps
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
set stream [open $::env(SLACK_OUT) w]
puts $stream [format "setup %.3f\nhold %.3f" $setup $hold]
close $stream
puts [format "sdc slack: %s at %s, setup %.3f ps, hold %.3f ps" $::env(CHECK_SDC) $corner $setup $hold]
