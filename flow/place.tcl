# ============================================================================
# place.tcl : placement, scan stitching, repair at the slow corner
# ============================================================================

source [file dirname [file normalize [info script]]]/setup.tcl
source $flow_dir/regions.tcl
load_stage grid

# ---------------------------------------------------------------- first placement
create_placement_regions
global_placement -density $place_density

# ---------------------------------------------------------------- SRAM read capture
source $flow_dir/sram_capture.tcl

# ---------------------------------------------------------------- scan chains
set chains [scan_stitch]
file mkdir $build_dir/place
set report [open $build_dir/place/scan_chains.rpt w]
puts $report $chains
close $report
puts $chains
scan_enable_tree $scan_enable_buffer $scan_enable_fanout

# ---------------------------------------------------------------- spare cells
# Placed after the chains, so that no spare flop joins one. Their reset pins
# join the reset trees' leaves once the trees are built.
source $flow_dir/spares.tcl

# ---------------------------------------------------------------- timing-driven placement
# The reset nets are held untouched through it, so that its repairs leave
# them whole for the trees below.
set reset_roots [lmap net [reset_nets $reset_tree_least] {$net getName}]
set_dont_touch [get_nets $reset_roots]
join_regions
global_placement -incremental -timing_driven -density $place_density
unset_dont_touch [get_nets $reset_roots]
foreach inst $capture_cells {
  $inst setPlacementStatus PLACED
}

# ---------------------------------------------------------------- reset trees
# Built on the final global placement. Built before it, the timing-driven
# placement moved the tree's buffers and registers apart: leaf nets spread
# over 800 um, and repair strung 30 and more buffers along them.
foreach name $reset_roots {
  set net [[ord::get_db_block] findNet $name]
  buffer_tree $net $reset_tree_buffer $reset_tree_fanout reset_tree_[$net getId] $reset_tree_leaf_span
}
source $flow_dir/spare_resets.tcl

# ---------------------------------------------------------------- repair
# Every switching port gets a buffer beside its pin.
buffer_ports -inputs -outputs
# test_mode is held by case analysis, which buffer_ports passes over.
insert_buffer -net test_mode -buffer_cell sg13g2_buf_2 -buffer_name test_mode_buffer -net_name test_mode_buffered
# Later repairs would else move port loads ahead of the port buffers.
set port_nets {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {SIGNAL RESET SCAN TIEOFF} && [$bterm getName] ni [list $clock_port $axi_clock_port]} {
    lappend port_nets [$net getName]
  }
}
set_dont_touch [get_nets $port_nets]
estimate_parasitics -placement
repair_design
join_regions
detailed_placement
repair_timing -setup
join_regions
detailed_placement
check_placement -verbose
remove_placement_regions

# ---------------------------------------------------------------- report
estimate_parasitics -placement
report_stage place
save_stage place
