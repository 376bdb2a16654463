# Top constraints, scan shift mode

# Core clock
set core_period 10000
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Fabric clock
set fabric_period 10000
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 27 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Variation, 5% on cells and wires
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Memories have a typical view only, so they carry 10% instead.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fake*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fake*]

# Test controls are static, high in this mode.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Every port gets 40% of the shift period outside
set budget [expr {0.4 * $core_period}]

# Ingest ports
set ingest_inputs [get_ports -filter "direction == input" ingest*]
set_input_delay {*}$core -max $budget $ingest_inputs
set_input_delay {*}$core -min 0 $ingest_inputs
set_output_delay {*}$core -max $budget [get_ports ingest*_ready]
set_output_delay {*}$core -min 0 [get_ports ingest*_ready]

# Readout port
set_input_delay {*}$core -max $budget [get_ports readout_ready]
set_input_delay {*}$core -min 0 [get_ports readout_ready]
set readout_outputs [get_ports -filter "direction == output" readout*]
set_output_delay {*}$core -max $budget $readout_outputs
set_output_delay {*}$core -min 0 $readout_outputs

# Configuration port
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set_input_delay {*}$fabric -max $budget $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_output_delay {*}$fabric -max $budget $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Scan ports, chain 19 on the fabric clock
set core_scan_inputs [delete_from_list [get_ports {scan_in[*]}] [get_ports {scan_in[19]}]]
set core_scan_outputs [delete_from_list [get_ports {scan_out[*]}] [get_ports {scan_out[19]}]]
set_input_delay {*}$core -max $budget $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max $budget $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$fabric -max $budget [get_ports {scan_in[19]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$fabric -max $budget [get_ports {scan_out[19]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[19]}]

# Resets bypass their synchronizers in test mode and are driven like the scan inputs
set_input_delay {*}$core -max $budget [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$fabric -max $budget [get_ports hresetn]
set_input_delay {*}$fabric -min 0 [get_ports hresetn]

# Crossings between the fabric and core clocks
# The handshake sends request and acknowledgment through two-flop synchronizers and
# its data through holding registers that stay stable while the request is up. Bound
# each crossing to one period so that the data settles before the synchronized
# request can capture it.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks hclk] -to [get_clocks clk]
# The acknowledgment, the read data and the core reset flag cross back under the same bound.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks hclk]
# No scan chain crosses between the clocks, so a hold check across them has no meaning.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# The same applies from the core to the fabric clock.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
