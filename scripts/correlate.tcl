# ============================================================================
# correlate.tcl : flow parasitics against sign-off's on one layout
# ============================================================================

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl

proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set database    [setting CORRELATE_DB      build/coadd/eco/coadd.odb]
set flow_spef   [setting CORRELATE_FLOW    build/coadd/eco/coadd]
set signoff_dir [setting CORRELATE_SIGNOFF build/coadd/signoff/parasitics]
set sdc         [setting CORRELATE_SDC     constraints/func.sdc]
set report      [setting CORRELATE_REPORT  build/coadd/eco/correlation.rpt]
set net_count   [setting CORRELATE_NETS    12]

# Sign-off's corner files, by the cell library corner that names them.
set signoff_files [dict create \
  slow $signoff_dir/slow_1p08V_125C.spef \
  fast $signoff_dir/fast_1p32V_m40C.spef]
dict for {corner file} $signoff_files {
  if {![file readable $file]} {
    error "correlate: no sign-off parasitics $file"
  }
  if {![file readable ${flow_spef}_$corner.spef]} {
    error "correlate: no flow parasitics ${flow_spef}_$corner.spef"
  }
}

# ---------------------------------------------------------------- views
# Four corners: each cell corner with the flow's and with sign-off's SPEF.
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
define_corners flow_slow signoff_slow flow_fast signoff_fast
foreach source {flow signoff} {
  read_liberty -corner ${source}_slow $cell_lib_slow
  read_liberty -corner ${source}_fast $cell_lib_fast
  foreach master $sram_masters {
    read_liberty -corner ${source}_slow $sram_dir/lib/${master}_$sram_corner_slow.lib
    read_liberty -corner ${source}_fast $sram_dir/lib/${master}_$sram_corner_fast.lib
  }
}
read_db $database
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner flow_$corner ${flow_spef}_$corner.spef
  read_spef -corner signoff_$corner [dict get $signoff_files $corner]
}

# ---------------------------------------------------------------- nets
# The clock roots and the nets of largest capacitance at the slow corner.
proc net_cap {net corner} {
  return [expr {[sta::Net_capacitance $net [sta::find_corner $corner] max] * 1e15}]
}

set nets {}
foreach name {clknet_0_clk clknet_0_aclk} {
  set net [get_nets -quiet $name]
  if {$net ne ""} {
    lappend nets $net
  }
}
set caps {}
foreach net [get_nets *] {
  lappend caps [list $net [net_cap $net flow_slow]]
}
foreach item [lrange [lsort -real -decreasing -index 1 $caps] 0 [expr {$net_count - [llength $nets] - 1}]] {
  lappend nets [lindex $item 0]
}

set out [open $report w]
puts $out "parasitics: flow ${flow_spef}_CORNER.spef, sign-off $signoff_dir"
puts $out ""
puts $out [format "%-52s %-5s %9s %9s %7s" net corner "flow fF" "s-o fF" ratio]
set worst_ratio 0.0
foreach net $nets {
  foreach corner {slow fast} {
    set flow    [net_cap $net flow_$corner]
    set signoff [net_cap $net signoff_$corner]
    set ratio   [expr {$signoff > 0 ? $flow / $signoff : 0.0}]
    set worst_ratio [expr {max($worst_ratio, abs($ratio - 1.0))}]
    puts $out [format "%-52s %-5s %9.2f %9.2f %7.4f" [get_full_name $net] $corner $flow $signoff $ratio]
  }
}

# ---------------------------------------------------------------- paths
# The worst path of each corner under the flow's parasitics, timed again
# under sign-off's.
proc path_slack {corner delay endpoint} {
  set ends [find_timing_paths -path_delay $delay -corner $corner -to $endpoint -group_path_count 1]
  if {![llength $ends]} {
    error "correlate: no $delay path to $endpoint at $corner"
  }
  return [get_property [lindex $ends 0] slack]
}

puts $out ""
puts $out [format "%-10s %-5s %-70s %9s %9s" check corner endpoint "flow ns" "s-o ns"]
foreach {check delay corner} {setup max slow hold min fast hold min slow setup max fast} {
  set ends [find_timing_paths -path_delay $delay -corner flow_$corner -group_path_count 1 -sort_by_slack]
  set end  [lindex $ends 0]
  set pin  [get_property $end endpoint]
  set flow [get_property $end slack]
  set signoff [path_slack signoff_$corner $delay $pin]
  puts $out [format "%-10s %-5s %-70s %9.4f %9.4f" $check $corner [get_full_name $pin] $flow $signoff]
}

# ---------------------------------------------------------------- limits
# The pin with the least capacitance slack at each corner.
puts $out ""
puts $out [format "%-10s %-5s %-60s %9s %9s %9s" check corner pin "limit fF" "flow fF" "s-o fF"]
foreach corner {slow fast} {
  sta::redirect_string_begin
  report_check_types -max_capacitance -corner flow_$corner
  set text [sta::redirect_string_end]
  if {![regexp -line {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> name limit]} {
    error "correlate: no capacitance check in the report at $corner"
  }
  set pin [get_pins $name]
  set net [get_nets -of_objects $pin]
  puts $out [format "%-10s %-5s %-60s %9.2f %9.2f %9.2f" capacitance $corner $name \
    [expr {$limit * 1e3}] [net_cap $net flow_$corner] [net_cap $net signoff_$corner]]
}

puts $out ""
puts $out [format "largest net capacitance difference: %.2f%%" [expr {100.0 * $worst_ratio}]]
close $out
puts [exec cat $report]
