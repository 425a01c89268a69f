# ============================================================================
# worst_paths.tcl : worst endpoints of one mode and corner
# ============================================================================

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl

proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set database [setting WORST_DB     build/coadd/eco/coadd.odb]
set spef     [setting WORST_SPEF   build/coadd/signoff/parasitics/slow_1p08V_125C.spef]
set mode     [setting WORST_MODE   func]
set corner   [setting WORST_CORNER slow]
set delay    [setting WORST_DELAY  max]
set count    [setting WORST_COUNT  10]
set report   [setting WORST_REPORT build/coadd/signoff/worst_${mode}_${corner}_$delay.rpt]
set through  [setting WORST_THROUGH ""]

foreach file [list $database $spef $root/constraints/$mode.sdc] {
  if {![file readable $file]} {
    error "worst_paths: cannot read $file"
  }
}

# ---------------------------------------------------------------- views
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
if {$corner eq "slow"} {
  read_liberty $cell_lib_slow
  set sram_corner $sram_corner_slow
} else {
  read_liberty $cell_lib_fast
  set sram_corner $sram_corner_fast
}
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_$sram_corner.lib
}
read_db $database
read_spef $spef
set ::clock_tree_built 1
read_sdc $root/constraints/$mode.sdc
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- endpoints
# One path an endpoint, the worst first, over every path group. WORST_THROUGH
# names cells (an ECO's, say) that every path must pass.
set selection {}
if {$through ne ""} {
  set cells [get_cells -quiet $through]
  if {![llength $cells]} {
    error "worst_paths: no cell matches $through"
  }
  set selection [list -through $cells]
}
set ends [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count $count -endpoint_path_count 1 \
  {*}$selection]
set rows {}
foreach end $ends {
  lappend rows [list [get_property $end slack] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}
set rows [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]]
if {[llength $rows] < $count} {
  error "worst_paths: only [llength $rows] paths found"
}
set out [open $report w]
puts $out "$mode mode, $corner corner, [expr {$delay eq "max" ? "setup" : "hold"}], parasitics $spef"
if {$through ne ""} {
  puts $out "paths through cells $through"
}
puts $out [format "%9s  %-48s %s" "slack ns" startpoint endpoint]
foreach row $rows {
  puts $out [format "%9.4f  %-48s %s" {*}$row]
}
close $out
puts [exec cat $report]
