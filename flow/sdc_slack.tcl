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

# and the worst setup and hold slack of each pair of ports that a path joins,
# from an input port to an output port, whether or not it is the worst path
set limit 10000
foreach side {max min} check {setup hold} {
  set ends [find_timing_paths -from [all_inputs] -to [all_outputs] -path_delay $side \
    -group_path_count $limit -endpoint_path_count $limit -unique_paths_to_endpoint]
  if {[llength $ends] >= $limit} {
    error "sdc slack: $limit or more $check paths from input to output ports, more than this check reads"
  }
  set pairs {}
  foreach end $ends {
    set pair "[get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]"
    set value [expr {[$end slack] * 1e12}]
    if {![dict exists $pairs $pair] || $value < [dict get $pairs $pair]} {
      dict set pairs $pair $value
    }
  }
  puts $stream "port_paths $check [dict size $pairs]"
  dict for {pair value} $pairs {
    puts $stream [format "port_$check %s %.3f" $pair $value]
  }
}
close $stream
puts [format "sdc slack: %s at %s, setup %.3f ps, hold %.3f ps" $::env(CHECK_SDC) $corner $setup $hold]
