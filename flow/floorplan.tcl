# ============================================================================
# floorplan.tcl : outline, tracks, keep-outs, macros, pins, scan cells
# ============================================================================

source [file dirname [file normalize [info script]]]/setup.tcl

read_verilog $::env(FLOW_NETLIST)
link_design $design_name
setup_timing

set db    [ord::get_db]
set block [ord::get_db_block]
foreach lib [$db getLibs] {
  if {[$lib findSite $site_name] ne "NULL"} {
    set site [$lib findSite $site_name]
  }
}
set site_width  [um [$site getWidth]]
set row_height  [um [$site getHeight]]

# ---------------------------------------------------------------- outline
# The die is exactly twice as wide as it is high, and the core sits inside it
# with the same margin on the south and north edges.
set margin $core_margin
set core_h [expr {$core_rows * $row_height}]
set die_h  [expr {$core_h + 2.0 * $margin}]
set die_w  [expr {$die_h / $die_aspect}]
set sites  [expr {int(floor(($die_w - 2.0 * $margin) / $site_width))}]
set core_w [expr {$sites * $site_width}]
set core_x [expr {$site_width * round(($die_w - $core_w) / 2.0 / $site_width)}]

initialize_floorplan \
  -site $site_name \
  -die_area  [list 0 0 $die_w $die_h] \
  -core_area [list $core_x $margin [expr {$core_x + $core_w}] [expr {$margin + $core_h}]]

# ---------------------------------------------------------------- tracks
make_flow_tracks

# ---------------------------------------------------------------- macros and pins
source $flow_dir/macros.tcl
source $flow_dir/pins.tcl

# ---------------------------------------------------------------- scan cells
scan_swap

# ---------------------------------------------------------------- report
# Flops are counted at the size of their scan twins, which replaced them above.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set die [$block getDieArea]
file mkdir $build_dir/floorplan
set report [open $build_dir/floorplan/floorplan.rpt w]
puts $report [format "%-16s %10.2f x %.2f um" die [um [$die dx]] [um [$die dy]]]
puts $report [format "%-16s %10.2f x %.2f um at (%.2f, %.2f)" core $core_w $core_h $core_x $margin]
puts $report [format "%-16s %10.4f mm2 (scan flops)" cells [expr {$cell_area / 1e6}]]
puts $report [format "%-16s %10.4f mm2" srams [expr {$macro_area / 1e6}]]
puts $report [format "%-16s %10.2f %%" utilization \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_w * $core_h)}]]
puts $report [format "%-16s %10.2f um" pin_channel $channel]
puts $report [format "%-16s %10.2f um" lane_column $column_w]
dict for {key inst} $srams {
  set box [$inst getBBox]
  puts $report [format "%-16s %-10s %8.2f %8.2f %s" [join $key " "] [$inst getOrient] \
    [um [$box xMin]] [um [$box yMin]] [$inst getName]]
}
close $report
puts [exec cat $build_dir/floorplan/floorplan.rpt]

save_stage floorplan
