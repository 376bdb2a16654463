# Final layout, netlist and parasitics

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/timing.tcl
open_corners {slow fast typical}
set final $::env(FINAL_DIR)
file mkdir $final

# write the layout ahead of extraction, which drops the router's patches
write_db $final/$design.odb
write_def $final/$design.def
write_verilog -remove_cells $pnr(physical_cells) $final/$design.v

# extract the wires once, since the kit has one set of rules for every
# corner. A short that the router left is only warned of, because route.txt
# counts it and the layout is still worth timing.
read_modes $::env(SDC) $::env(SHIFT_SDC)
extract_parasitics -ext_model_file $kit(platform)/rcx_patterns.rules -allow_connection_faults
write_spef $final/$design.spef
read_spef $final/$design.spef

# report timing and limits at each corner
report_paths $reports/final_timing.rpt
report_clock_skew > $reports/final_clock.rpt
report_clock_latency >> $reports/final_clock.rpt
foreach corner {slow fast typical} {
  report_clock_latency -scenes $corner >> $reports/final_clock.rpt
}
write_figures $reports/final.txt [concat [cell_figures] [slack_figures] [clock_figures]]

# check the limits with the test controls free, since the checks pass by
# constant nets
unset_case_analysis [get_ports $pnr(test_controls)]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.rpt
set stream [open $reports/final_limits.rpt]
set violations [regexp -all {\(VIOLATED\)} [read $stream]]
close $stream
write_figures $reports/final_limits.txt [list limit_violations $violations]
