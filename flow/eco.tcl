# ============================================================================
# eco.tcl : incremental timing repair on the finished database
# ============================================================================

source [file dirname [file normalize [info script]]]/setup.tcl
load_stage finish

set block     [ord::get_db_block]
set eco_dir   $build_dir/eco
set eco_log   $eco_dir/eco.rpt
file mkdir $eco_dir
set eco_start [clock seconds]
set summary   [open $eco_log w]

proc note {text} {
  puts $text
  puts $::summary $text
  flush $::summary
}

# ---------------------------------------------------------------- parasitics
# The finished layout's own extraction, one file a corner, unless
# ECO_SPEF_SLOW and ECO_SPEF_FAST name others (sign-off's, for instance).
proc read_parasitics {} {
  global build_dir design_name
  set slow [expr {[info exists ::env(ECO_SPEF_SLOW)] ? $::env(ECO_SPEF_SLOW) : ""}]
  set fast [expr {[info exists ::env(ECO_SPEF_FAST)] ? $::env(ECO_SPEF_FAST) : ""}]
  if {$slow eq "" && $fast eq ""} {
    set slow $build_dir/finish/${design_name}_slow.spef
    set fast $build_dir/finish/${design_name}_fast.spef
  }
  foreach {corner file} [list slow $slow fast $fast] {
    if {$file eq "" || ![file readable $file]} {
      error "eco: no readable parasitics for corner $corner"
    }
    read_spef -corner $corner $file
  }
  return "parasitics $slow, $fast"
}

# ---------------------------------------------------------------- violations
# Setup and hold at each corner, and the electrical limits.
proc violation_counts {} {
  set counts [dict create]
  foreach corner {slow fast} {
    dict set counts setup_$corner [worst_slack -max -corner $corner]
    dict set counts hold_$corner  [worst_slack -min -corner $corner]
  }
  dict set counts setup_tns [total_negative_slack -max]
  dict set counts hold_tns  [total_negative_slack -min]
  dict set counts slew      [sta::max_slew_violation_count]
  dict set counts cap       [sta::max_capacitance_violation_count]
  dict set counts fanout    [sta::max_fanout_violation_count]
  return $counts
}

# Kinds of violation in the counts: limits, setup, hold.
proc violation_kinds {counts} {
  set kinds {}
  if {[dict get $counts slew] + [dict get $counts cap] + [dict get $counts fanout] > 0} {
    lappend kinds limits
  }
  if {min([dict get $counts setup_slow], [dict get $counts setup_fast]) < $::eco_setup_target} {
    lappend kinds setup
  }
  if {min([dict get $counts hold_slow], [dict get $counts hold_fast]) < $::eco_hold_target} {
    lappend kinds hold
  }
  return $kinds
}

proc report_counts {label counts} {
  note [format "%-8s setup slow %8.3f  fast %8.3f  tns %8.3f" $label \
    [dict get $counts setup_slow] [dict get $counts setup_fast] [dict get $counts setup_tns]]
  note [format "%-8s hold  slow %8.3f  fast %8.3f  tns %8.3f" $label \
    [dict get $counts hold_slow] [dict get $counts hold_fast] [dict get $counts hold_tns]]
  note [format "%-8s slew %d  cap %d  fanout %d" $label \
    [dict get $counts slew] [dict get $counts cap] [dict get $counts fanout]]
}

# ---------------------------------------------------------------- snapshots
# Master and location of every cell, and the pins of every net, so that the
# cells and nets that the repair changes can be told afterwards.
proc cell_snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc net_snapshot {} {
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    dict set nets [$net getName] [net_pins $net]
  }
  return $nets
}

# Cells that are new, resized or moved since the snapshot.
proc changed_cells {before} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
      lappend changed $inst
    }
  }
  return $changed
}

# Violations left in the router's report; a missing report is an error.
proc drc_count {report} {
  if {![file readable $report]} {
    error "eco: no router report $report"
  }
  set stream [open $report]
  set count [regexp -all -line {^\s*violation type} [read $stream]]
  close $stream
  return $count
}

# ---------------------------------------------------------------- output hold
# Output hold read 0.023 ns better in the flow than in sign-off on release
# 3.0's closure layout, whose port reference pins differ; the repair keeps
# that gap in hand.
set core_outputs [get_ports {out_valid out_data* out_lane* out_header out_last scan_out[0] scan_out[1]
                             scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]
                             scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set register_outputs [concat [get_ports axi_* -filter "direction == output"] [get_ports {scan_out[15]}]]
set output_ports [concat $core_outputs $register_outputs]
set_output_delay {*}[at_mean_arrival clk] -min [expr {-$eco_output_hold_gap}] $core_outputs
set_output_delay {*}[at_mean_arrival aclk] -min [expr {-$eco_output_hold_gap}] $register_outputs

proc port_slack {port delay corner} {
  set paths [find_timing_paths -path_delay $delay -corner $corner -to $port -group_path_count 1]
  return [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9}]
}

# An output short of hold takes a delay cell in place of its port buffer,
# one cell a port. The hold repair, which treats every endpoint below its
# margin, added 700 to 850 buffers for the same ports and took the routed
# utilization over 63%.
proc delay_output_ports {ports} {
  global eco_hold_margin eco_setup_target eco_port_delay_cells
  set swapped 0
  foreach port $ports {
    if {[port_slack $port min fast] >= $eco_hold_margin} {
      continue
    }
    set driver ""
    set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      continue
    }
    set original [$driver getMaster]
    set kept $original
    foreach name $eco_port_delay_cells {
      $driver swapMaster [[ord::get_db] findMaster $name]
      if {[port_slack $port max slow] < $eco_setup_target} {
        break
      }
      set kept [$driver getMaster]
      if {[port_slack $port min fast] >= $eco_hold_margin} {
        break
      }
    }
    $driver swapMaster $kept
    if {$kept ne $original} {
      incr swapped
    }
  }
  return $swapped
}

# ---------------------------------------------------------------- check
set source [read_parasitics]
note "eco: $source"
set before [violation_counts]
report_counts before $before
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_dir/limits_before.rpt

set kinds [violation_kinds $before]
if {![llength $kinds]} {
  note "eco: no violations at either corner; the database is saved unchanged"
  save_stage eco
  foreach corner {slow typical fast} {
    file copy -force $build_dir/finish/${design_name}_$corner.spef $eco_dir/${design_name}_$corner.spef
  }
  report_stage eco
  report_hold_classes $eco_dir/hold_classes.rpt
  note "eco: [expr {[clock seconds] - $eco_start}] s"
  close $summary
  exit
}

# ---------------------------------------------------------------- repair
# Fill comes out first, so that new and resized cells find room.
remove_fillers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set cells_before [cell_snapshot]
set nets_before  [net_snapshot]
global_route -start_incremental

# Each repair runs only for its own kind of violation, so that paths that
# meet keep their cells.
note "eco: repairing [join $kinds {, }]"
if {"limits" in $kinds} {
  repair_design -slew_margin $repair_margin -cap_margin $repair_margin
}
if {"setup" in $kinds} {
  repair_timing -setup -setup_margin $eco_setup_margin
}
if {"hold" in $kinds} {
  note "eco: [delay_output_ports $output_ports] output port buffers made delay cells"
}
# The general repair runs only for what the port cells left. The router's
# own flags in HOLD_REPAIR_FLAGS keep it to the ends that miss the margin:
# padding the ends that met it narrowly as well, it once added 1,221
# buffers for 7 missed ends and took the routed utilization over 63%.
set hold_flags [expr {[info exists ::env(HOLD_REPAIR_FLAGS)] ? $::env(HOLD_REPAIR_FLAGS) : ""}]
if {"hold" in [violation_kinds [violation_counts]]} {
  repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_flags
  # Hold buffers load the nets they join; limits they break go once more.
  if {"limits" in [violation_kinds [violation_counts]]} {
    note "eco: limits broken by the hold repair; repaired again"
    repair_design -slew_margin $repair_margin -cap_margin $repair_margin
  }
}

# ---------------------------------------------------------------- legalization
# Unchanged cells are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} {
    continue
  }
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict get $cells_before $name] eq $now} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ---------------------------------------------------------------- touched nets
# A net is touched when it is new, its pins changed, or one of its cells
# was added, resized or moved. Its old wire goes, and the router makes one.
set changed [changed_cells $cells_before]
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
set removed 0
dict for {name pins} $nets_before {
  if {[$block findNet $name] eq "NULL"} {
    incr removed
  }
}
set wires 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr wires
  }
}
note "eco: [llength $changed] cells new, resized or moved; [dict size $touched] nets touched, $wires wires destroyed, $removed nets removed"
foreach inst $changed {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  lassign [$inst getLocation] x y
  if {![dict exists $cells_before $name]} {
    note [format "eco: new      %-60s %-24s at %.2f %.2f" $name $master [um $x] [um $y]]
    continue
  }
  lassign [dict get $cells_before $name] old_master old_location
  if {$old_master ne $master} {
    note [format "eco: resized  %-60s %-24s from %s" $name $master $old_master]
  } else {
    lassign $old_location old_x old_y
    note [format "eco: moved    %-60s %-24s by %.2f %.2f um" $name $master [um [expr {$x - $old_x}]] [um [expr {$y - $old_y}]]]
  }
}
dict for {name cell} $cells_before {
  if {[$block findInst $name] eq "NULL"} {
    note "eco: removed  $name ([lindex $cell 0])"
  }
}
dict for {name pins} $nets_before {
  if {[$block findNet $name] eq "NULL"} {
    note "eco: removed net $name"
  }
}

global_route -end_incremental -congestion_report_file $eco_dir/congestion.rpt -allow_congestion

# ---------------------------------------------------------------- routing
# Touched trunk nets leave their pins by stacks, and the trunks keep their
# spacing from the grid and the macros, as in the routing stage. The router
# also reroutes untouched trunks round new cells: 189 hold cells once left
# one trunk with a Metal3 piece beyond pin access, so the trunks are
# repaired after the route.
source $flow_dir/clock_trunks.tcl
set route_args [list \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1]]
set trunks  [trunk_nets]
set stacked 0
dict for {name net} $touched {
  if {$net in $trunks} {
    stack_net $net
    incr stacked
  }
}
note "eco: $stacked touched trunk nets start from their pin stacks"
keep_trunk_spacing
detailed_route -output_drc $eco_dir/drc.rpt {*}$route_args
set antenna_nets [check_antennas -report_file $eco_dir/antenna.rpt]
if {$antenna_nets > 0} {
  note "eco: $antenna_nets antenna nets after routing; repaired and routed again"
  repair_antennas
  detailed_route -output_drc $eco_dir/drc.rpt {*}$route_args
  set antenna_nets [check_antennas -report_file $eco_dir/antenna.rpt]
}
note "eco: [repair_trunks $route_args] trunk nets off the rule beyond pin access"
detailed_route -output_drc $eco_dir/drc.rpt {*}$route_args -check_only
remove_trunk_spacing
note "eco: $antenna_nets antenna nets"
set drc_left [drc_count $eco_dir/drc.rpt]
note "eco: $drc_left router violations"
if {$drc_left > 0} {
  write_db $eco_dir/${design_name}_drc.odb
  error "eco: the router left $drc_left violations ($eco_dir/drc.rpt)"
}

# ---------------------------------------------------------------- fill
filler_placement $fill_cells
global_connect
check_placement -verbose

# ---------------------------------------------------------------- database
# Written before extraction, which drops the router's patches.
save_stage eco

# ---------------------------------------------------------------- report
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $extraction_rules
write_corner_spef $eco_dir/$design_name
read_corner_spef $eco_dir/$design_name
set after [violation_counts]
report_counts after $after
set left [violation_kinds $after]
if {[llength $left]} {
  note "eco: left after extraction: [join $left {, }]"
} else {
  note "eco: no violations left after extraction"
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_dir/limits_after.rpt
report_stage eco
report_hold_classes $eco_dir/hold_classes.rpt
note "eco: [expr {[clock seconds] - $eco_start}] s"
close $summary
