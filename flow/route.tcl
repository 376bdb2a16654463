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

# Registers behind the input ports, by their clock pins. Their budgets
# count from the mean clock arrival, which moves against their own clock
# from the global routes to extraction (by up to 15 ps in the lane), where
# paths between registers move a few ps, so hold repair gives them a wider
# uncertainty than the constraints.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_inputs [lmap port [all_inputs] {
  expr {[get_full_name $port] in [concat $clock_ports $pnr(test_controls)] ? [continue] : $port}}]
set port_clock_pins [get_pins -filter "is_clock" -of_objects \
  [get_cells -of_objects [get_fanout -from $port_inputs -endpoints_only -flat]]]

# repair the timing that the routes cost, and route the changes again. The
# electrical limits are not repaired here, since that buffered some 4,000 top
# nets over the lanes for sharper edges, which no limit asks for.
global_route -start_incremental
repair_timing -setup -setup_margin $pnr(setup_margin)
foreach mode {func shift} {
  set_mode $mode
  set_clock_uncertainty -hold $pnr(port_hold_uncertainty) $port_clock_pins
}
set_mode func
repair_timing -hold -hold_margin $pnr(route_hold_margin)
foreach mode {func shift} {
  set_mode $mode
  unset_clock_uncertainty -hold $port_clock_pins
}
set_mode func

# Give SLVT cells back to LVT where their paths keep the given setup slack.
# Sizing prices area alone, and the flavours share their footprints, so the
# repairs leave most SLVT cells on paths with 50 ps and more to spare. The
# clock network keeps its cells, whose delays the tree was balanced with.
proc worst_setup_slack {pins} {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
set recovered 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  set clocked [string match $kit(clock_gate_pattern) $master]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clocked 1
    }
  }
  if {$clocked || [$inst isDoNotTouch] || ![regsub {_SL$} $master _L lvt]} {
    continue
  }
  set cell [get_cells [string map {\\ ""} [$inst getName]]]
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  if {[worst_setup_slack $outputs] < $pnr(slvt_keep_slack)} {
    continue
  }
  replace_cell $cell $lvt
  if {[worst_setup_slack $outputs] < $pnr(slvt_keep_slack)} {
    replace_cell $cell $master
  } else {
    incr recovered
  }
}
puts "route: $recovered SLVT cells given back to LVT"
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
