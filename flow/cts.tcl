# ============================================================================
# cts.tcl : clock trees, trunk rule, early SRAM clocks, timing repair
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

# ---------------------------------------------------------------- register trees
clock_tree_synthesis \
  -buf_list $cts_buffers \
  -root_buf $cts_root_buffer \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -apply_ndr none

# ---------------------------------------------------------------- heavy tree nets
source $flow_dir/clock_split.tcl
estimate_parasitics -placement
split_heavy_nets $clock_split_bound

# ---------------------------------------------------------------- trunk rule
# Every clock net above the leaf buffers gets double spacing. The router's
# clock layer range (Metal4 and Metal5) applies to these nets alone.
create_ndr -name $cts_trunk_rule -spacing *2

proc is_clock_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    return 1
  }
  return [expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [$master findMTerm GCLK] eq "NULL"}]
}

proc assign_trunk_rule {} {
  global cts_trunk_rule
  set trunk_nets 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL"} {
      continue
    }
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[is_clock_sink $iterm]} {
        set leaf 1
        break
      }
    }
    if {!$leaf} {
      assign_ndr -ndr $cts_trunk_rule -net [$net getName]
      incr trunk_nets
    }
  }
  puts "cts: $trunk_nets trunk nets given rule $cts_trunk_rule"
}
assign_trunk_rule

# ---------------------------------------------------------------- early SRAM clocks
# Each SRAM clock pin gets a buffer of its own, beside the tree net whose
# arrival lies closest to the register latency less the planned advance.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $flow_dir/sram_clock.tcl

# ---------------------------------------------------------------- tree balance
# On global routes, which go round the SRAM stacks as the final routes do.
# An upper net that its detours make heavy there is split as well.
measure_on_routes
if {[split_heavy_nets $clock_split_route_bound]} {
  assign_trunk_rule
  detailed_placement
  measure_on_routes
}
source $flow_dir/clock_balance.tcl
unset_timing_derate
balance_passes $cts_balance_aim $cts_balance_stop $clock_balance_passes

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
