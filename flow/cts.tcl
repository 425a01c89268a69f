# ============================================================================
# cts.tcl : designed clock tree, early SRAM clocks, timing repair
# ============================================================================

source [file dirname [file normalize [info script]]]/setup.tcl
load_stage place

set db    [ord::get_db]
set block [ord::get_db_block]

# ---------------------------------------------------------------- SRAM clock pins
# The SRAMs are kept off the register tree and get their own buffers below.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm A_CLK]
  lappend sram_clocks [list $inst [$pin getNet]]
  $pin disconnect
}

# ---------------------------------------------------------------- designed tree
# Trunk, regions, branches and taps by script, the subtrees below the taps
# and gates by the tree builder, then taps and gates balanced.
source $flow_dir/clock_tree.tcl

# ---------------------------------------------------------------- early SRAM clocks
# Each SRAM clock pin gets its own buffer at the end of its stack's branch.
estimate_parasitics -placement
source $flow_dir/sram_clock.tcl

# The SRAM branch nets had no load when the tree took its rule, and now
# feed the SRAM clock buffers.
puts "clock tree: [assign_trunk_rule] more trunk nets with rule $cts_trunk_rule"

# ---------------------------------------------------------------- room for trunk stacks
# Every cell on a trunk net keeps a free site each side. At a placement
# density of 0.90 the stacks from its pins to Metal4 otherwise crowd the
# neighbours' pin access, and the router drops the trunk to Metal3 there.
set stack_cells {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq $cts_trunk_rule} {
    foreach iterm [$net getITerms] {
      lappend stack_cells [[$iterm getInst] getName]
    }
  }
}
set_placement_padding -instances [get_cells [lsort -unique $stack_cells]] -left 1 -right 1
detailed_placement

# ---------------------------------------------------------------- repair
set ::clock_tree_built 1
read_sdc $sdc_file
unset_case_analysis [get_ports $scan_enable_port]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------- report
estimate_parasitics -placement
report_stage cts
report_clock_latency -corner slow > $build_dir/cts/latency.rpt
report_clock_latency -corner fast >> $build_dir/cts/latency.rpt
report_sram_clocks $build_dir/cts/sram_clock.rpt
save_stage cts
