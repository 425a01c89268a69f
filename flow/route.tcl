# ============================================================================
# route.tcl : global routing, antenna repair, detailed routing
# ============================================================================

source [file dirname [file normalize [info script]]]/setup.tcl
load_stage cts

# ---------------------------------------------------------------- clock trunks
source $flow_dir/clock_trunks.tcl
limit_trunk_layers

# ---------------------------------------------------------------- global routing
# Metal2 and Metal3 are crowded by pin access, so they are planned lighter.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
file mkdir $build_dir/groute
global_route -congestion_report_file $build_dir/groute/congestion.rpt -allow_congestion

estimate_parasitics -global_routing
# The flow scales each corner's capacitance itself (corner_cap_scale).
# repair_margin keeps 3% of each limit, above the 2.7% by which the flow's
# extraction can read more than sign-off's.
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build_dir/groute/congestion.rpt -allow_congestion

# ---------------------------------------------------------------- tree balance
# The repairs after the tree moved its skew on global routes by 0.08 ns,
# so it is balanced again on the final global routes, in passes that each
# route the design again.
estimate_parasitics -global_routing
source $flow_dir/clock_balance.tcl
unset_timing_derate
balance_passes $cts_balance_aim $route_balance_stop $clock_balance_passes
setup_timing
set_propagated_clock [all_clocks]
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build_dir/groute/congestion.rpt -allow_congestion

repair_antennas
check_placement -verbose
report_stage groute
estimate_parasitics -global_routing
write_clock_arrivals $build_dir/groute/clock_arrivals.tsv "global-route estimate"
save_stage groute

# ---------------------------------------------------------------- detailed routing
file mkdir $build_dir/route
set route_args [list \
  -output_drc $build_dir/route/drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1]]
add_trunk_stacks
keep_trunk_spacing
detailed_route {*}$route_args
repair_trunks $route_args
remove_trunk_spacing
check_antennas -report_file $build_dir/route/antenna.rpt
save_stage route
