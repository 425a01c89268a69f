# ============================================================================
# func.sdc : functional mode constraints of coadd
# ============================================================================

# ---------------------------------------------------------------- clocks
set core_period     6.667
set register_period 15.384

create_clock -name clk  -period $core_period     [get_ports clk]
create_clock -name aclk -period $register_period [get_ports aclk]

set_clock_uncertainty -setup 0.23 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ---------------------------------------------------------------- variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------- mode
# Functional mode: the reset synchronizers drive the resets.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan flip-flops take their functional data and the clock
# gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------- drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

set frontend_inputs   [get_ports in_*]
set formatter_inputs  [get_ports out_ready]
set formatter_outputs [get_ports {out_valid out_data* out_lane* out_header out_last}]
set register_inputs   [get_ports axi_* -filter "direction == input"]
set register_outputs  [get_ports axi_* -filter "direction == output"]

set_load -pin_load 0.020 $formatter_outputs
set_load -pin_load 0.010 $register_outputs
set_load -pin_load 0.010 [get_ports scan_out*]

# ---------------------------------------------------------------- port budgets
source /opt/signoff/sdc.tcl
set core_clock     [at_mean_arrival clk]
set register_clock [at_mean_arrival aclk]

# front-end decimator, adjacent
set_input_delay  {*}$core_clock -max 3.1 $frontend_inputs
set_input_delay  {*}$core_clock -min 0.0 $frontend_inputs

# downlink formatter, farther
set_input_delay  {*}$core_clock -max 4.2 $formatter_inputs
set_input_delay  {*}$core_clock -min 0.0 $formatter_inputs
set_output_delay {*}$core_clock -max 4.2 $formatter_outputs
set_output_delay {*}$core_clock -min 0.0 $formatter_outputs

# AXI4-Lite register port
set_input_delay  {*}$register_clock -max 7.7 $register_inputs
set_input_delay  {*}$register_clock -min 0.0 $register_inputs
set_output_delay {*}$register_clock -max 7.7 $register_outputs
set_output_delay {*}$register_clock -min 0.0 $register_outputs

# ---------------------------------------------------------------- scan ports
# The chains keep the tester's budget in this mode too: chains 0 to 14 on
# clk and chain 15 on aclk, 10 ns each way.
set core_scan_inputs      [get_ports {scan_in[14:0]}]
set core_scan_outputs     [get_ports {scan_out[14:0]}]
set register_scan_inputs  [get_ports {scan_in[15]}]
set register_scan_outputs [get_ports {scan_out[15]}]

set_input_delay  {*}$core_clock     -max 10.0 $core_scan_inputs
set_input_delay  {*}$core_clock     -min 0.0  $core_scan_inputs
set_output_delay {*}$core_clock     -max 10.0 $core_scan_outputs
set_output_delay {*}$core_clock     -min 0.0  $core_scan_outputs
set_input_delay  {*}$register_clock -max 10.0 $register_scan_inputs
set_input_delay  {*}$register_clock -min 0.0  $register_scan_inputs
set_output_delay {*}$register_clock -max 10.0 $register_scan_outputs
set_output_delay {*}$register_clock -min 0.0  $register_scan_outputs

# scan_in is read only while scan_en is high, which shift mode times.
set_false_path -from [get_ports scan_in*]
# scan_out carries data only in shift mode, which times it.
set_false_path -to [get_ports scan_out*]

# ---------------------------------------------------------------- accumulator reads
# The accumulator reads word w in step 2w + 7 and takes it in step 2w + 9.
# No read falls in the even step between, and the SRAM keeps its read data
# through a write or an idle cycle, so the data stands for two cycles before
# the capture registers load it. The SRAM pin-check bench asserts it.
set accumulator_srams   [get_cells -quiet {g_lane[*].u_lane.u_accum.u_sums.g_512x64.u_macro}]
set accumulator_capture [get_cells -quiet {g_lane[*].u_lane.u_accum.taken*}]
# Synthesis reads these lines while the names still carry the hierarchy.
if {![llength $accumulator_srams]} {
  set accumulator_srams   [get_cells -hierarchical u_sums.g_512x64.u_macro]
  set accumulator_capture [get_cells -hierarchical taken*]
}
# Two cycles from read to capture, by the schedule above.
set_multicycle_path -setup 2 -from $accumulator_srams -to $accumulator_capture
# Hold stays on the read edge: the next read's data must not reach the capture edge.
set_multicycle_path -hold 1 -from $accumulator_srams -to $accumulator_capture

# ---------------------------------------------------------------- resets
set reset_inputs [get_ports {rst_n aresetn}]

# Asynchronous assertion into the reset synchronizers, bounded to one core
# period so that every clear pin sees it within a cycle.
set_max_delay $core_period -ignore_clock_latency -from $reset_inputs
# The synchronizers release the reset on their own clock, so the pin has no
# removal or hold check.
set_false_path -hold -from $reset_inputs

# ---------------------------------------------------------------- crossings
# The register bridge passes its request, acknowledge and core reset flag
# through two-flop synchronizers, and its holding registers stay still while
# the synchronized handshake is read. Each direction is bounded to the core
# period, so that a bit arrives within one cycle of the faster clock, and the
# hold checks are dropped, since no register samples the data as it changes.

# Core to register side: read data, acknowledge and core reset flag.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks aclk]
# Register to core side: request, address, write data and direction.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks aclk] -to [get_clocks clk]
# Core to register side: no hold check across the asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks aclk]
# Register to core side: no hold check across the asynchronous clocks.
set_false_path -hold -from [get_clocks aclk] -to [get_clocks clk]
