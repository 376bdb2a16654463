# Routing

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/timing.tcl
open_corners
read_modes $::env(SDC) $::env(SHIFT_SDC)
set_routing_layers -signal $pnr(min_layer)-$pnr(max_layer) -clock $pnr(clock_min_layer)-$pnr(max_layer)
set_global_routing_layer_adjustment $pnr(min_layer)-$pnr(max_layer) $pnr(layer_adjustment)

# route globally and keep the congestion map
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
write_figures $reports/global_route.txt [concat [cell_figures] [slack_figures] [clock_figures]]

# repair the timing that the routes cost, and route the changes again. The
# electrical limits are not repaired here, since that buffered some 4,000 top
# nets over the lanes for sharper edges, which no limit asks for.
global_route -start_incremental
repair_timing -setup -setup_margin $pnr(setup_margin)
repair_timing -hold -hold_margin $pnr(route_hold_margin)
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
write_figures $reports/repaired.txt [concat [cell_figures] [slack_figures] [clock_figures]]

# check antennas, although the kit's LEF gives no rules
set antennas [check_antennas -report_file $reports/antenna.rpt]

# route in detail
detailed_route -output_drc $reports/route_drc.rpt \
  -bottom_routing_layer $pnr(min_layer) -top_routing_layer $pnr(max_layer)
set violations 0
if {[file exists $reports/route_drc.rpt]} {
  set stream [open $reports/route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $stream]]
  close $stream
}

# fill the rows and tie every supply pin
filler_placement $pnr(fillers)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

write_figures $reports/route.txt [concat [cell_figures] \
  [list antenna_violations $antennas router_violations $violations]]

save_stage
