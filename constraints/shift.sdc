# ============================================================================
# shift.sdc : scan shift mode constraints of coadd
# ============================================================================

# ---------------------------------------------------------------- clocks
# The tester drives both clock pins at 25 MHz.
set shift_period 40.0

create_clock -name clk  -period $shift_period [get_ports clk]
create_clock -name aclk -period $shift_period [get_ports aclk]

set_clock_uncertainty -setup 0.23 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ---------------------------------------------------------------- variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------- mode
# Test mode: each reset synchronizer passes its pin, so the tester drives
# the resets.
set_case_analysis 1 [get_ports test_mode]
# Shift: every scan flip-flop takes its chain input and the clock gates are
# held open.
set_case_analysis 1 [get_ports scan_en]

# ---------------------------------------------------------------- drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

set frontend_inputs   [get_ports in_*]
set formatter_inputs  [get_ports out_ready]
set formatter_outputs [get_ports {out_valid out_data* out_lane* out_header out_last}]
set register_inputs   [get_ports axi_* -filter "direction == input"]
set register_outputs  [get_ports axi_* -filter "direction == output"]

# Chains 0 to 14 shift on clk and chain 15 on aclk.
set core_scan_inputs      [get_ports {scan_in[14:0]}]
set core_scan_outputs     [get_ports {scan_out[14:0]}]
set register_scan_inputs  [get_ports {scan_in[15]}]
set register_scan_outputs [get_ports {scan_out[15]}]

set_load -pin_load 0.020 $formatter_outputs
set_load -pin_load 0.010 $register_outputs
set_load -pin_load 0.010 [get_ports scan_out*]

# ---------------------------------------------------------------- port budgets
source /opt/signoff/sdc.tcl
set core_clock     [at_mean_arrival clk]
set register_clock [at_mean_arrival aclk]

# scan chains, 10 ns each way at the tester
set_input_delay  {*}$core_clock     -max 10.0 $core_scan_inputs
set_input_delay  {*}$core_clock     -min 0.0  $core_scan_inputs
set_output_delay {*}$core_clock     -max 10.0 $core_scan_outputs
set_output_delay {*}$core_clock     -min 0.0  $core_scan_outputs
set_input_delay  {*}$register_clock -max 10.0 $register_scan_inputs
set_input_delay  {*}$register_clock -min 0.0  $register_scan_inputs
set_output_delay {*}$register_clock -max 10.0 $register_scan_outputs
set_output_delay {*}$register_clock -min 0.0  $register_scan_outputs

# Functional ports keep their functional budgets, so that every register
# next to a port stays timed while the chains shift.

# front-end decimator
set_input_delay  {*}$core_clock -max 3.1 $frontend_inputs
set_input_delay  {*}$core_clock -min 0.0 $frontend_inputs

# downlink formatter
set_input_delay  {*}$core_clock -max 4.2 $formatter_inputs
set_input_delay  {*}$core_clock -min 0.0 $formatter_inputs
set_output_delay {*}$core_clock -max 4.2 $formatter_outputs
set_output_delay {*}$core_clock -min 0.0 $formatter_outputs

# AXI4-Lite register port
set_input_delay  {*}$register_clock -max 7.7 $register_inputs
set_input_delay  {*}$register_clock -min 0.0 $register_inputs
set_output_delay {*}$register_clock -max 7.7 $register_outputs
set_output_delay {*}$register_clock -min 0.0 $register_outputs

# ---------------------------------------------------------------- resets
set reset_inputs [get_ports {rst_n aresetn}]

# The tester holds the resets still during shift, and the pins reach every
# clear pin of their domain through the synchronizer bypass. The path is
# bounded to the 10 ns test pin budget.
set_max_delay 10.0 -ignore_clock_latency -from $reset_inputs
# The tester releases the resets with the clocks stopped, so the pins have no
# removal or hold check.
set_false_path -hold -from $reset_inputs

# ---------------------------------------------------------------- crossings
# No chain crosses between clk and aclk, and the functional crossings of the
# register bridge keep the bound of functional mode.

# Core to register side: bounded to the functional core period.
set_max_delay 6.667 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks aclk]
# Register to core side: bounded to the functional core period.
set_max_delay 6.667 -ignore_clock_latency -from [get_clocks aclk] -to [get_clocks clk]
# Core to register side: no hold check across the asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks aclk]
# Register to core side: no hold check across the asynchronous clocks.
set_false_path -hold -from [get_clocks aclk] -to [get_clocks clk]
