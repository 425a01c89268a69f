# ============================================================================
# measure_clocks.tcl : clock tree figures against targets, utilization
# ============================================================================

set script_dir [file dirname [file normalize [info script]]]
set flow_dir   [file normalize $script_dir/../flow]

# ---------------------------------------------------------------- inputs
# One corner a session, so that no figure mixes two corners.
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set def_file    [setting CLOCKS_DEF    build/coadd/eco/coadd.def]
set corner      [setting CLOCKS_CORNER slow]
set sdc_file    [setting CLOCKS_SDC    constraints/func.sdc]
set spef_file   [setting CLOCKS_SPEF   ""]
set report_file [setting CLOCKS_REPORT "[file dirname $def_file]/clocks_$corner.rpt"]

proc stop_check {message} {
  global report_file
  puts stderr "clocks: FAIL, $message"
  catch {
    file mkdir [file dirname $report_file]
    set channel [open $report_file w]
    puts $channel "clocks: FAIL, $message"
    close $channel
  }
  exit 2
}

if {![info exists ::env(PDK_ROOT)]} {
  stop_check "PDK_ROOT is not set"
}
if {![info exists ::env(FLOW_HOME)]} {
  stop_check "FLOW_HOME is not set, so the layer resistance and capacitance are unknown"
}
if {[catch {source $flow_dir/settings.tcl} message]} {
  stop_check "cannot read $flow_dir/settings.tcl: $message"
}

switch -- $corner {
  slow {
    set cell_lib    $cell_lib_slow
    set sram_corner $sram_corner_slow
  }
  fast {
    set cell_lib    $cell_lib_fast
    set sram_corner $sram_corner_fast
  }
  default {
    stop_check "unknown corner $corner (slow or fast)"
  }
}

set lef_files [list $tech_lef $cell_lef]
set lib_files [list $cell_lib]
foreach master $sram_masters {
  lappend lef_files $sram_dir/lef/$master.lef
  lappend lib_files $sram_dir/lib/${master}_$sram_corner.lib
}
set inputs [concat $lef_files $lib_files [list $def_file $sdc_file]]
if {$spef_file ne ""} {
  lappend inputs $spef_file
} else {
  lappend inputs $layer_rc_file
}
foreach file $inputs {
  if {![file readable $file]} {
    stop_check "missing input $file"
  }
}

# ---------------------------------------------------------------- read
foreach file $lef_files {
  read_lef $file
}
foreach file $lib_files {
  read_liberty $file
}
if {[catch {read_def $def_file} message]} {
  stop_check "cannot read $def_file: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop_check "$def_file holds no block"
}
set units [$block getDbUnitsPerMicron]

# The mode's clocks and case analysis come from the SDC. Derates are taken
# off, so the figures are the corner's own delays.
if {[catch {read_sdc $sdc_file} message]} {
  stop_check "cannot read $sdc_file: $message"
}
unset_timing_derate
set_propagated_clock [all_clocks]

if {$spef_file ne ""} {
  if {[catch {read_spef $spef_file} message]} {
    stop_check "cannot read $spef_file: $message"
  }
  set parasitics "extracted, $spef_file"
} else {
  source $layer_rc_file
  estimate_parasitics -placement
  set parasitics "estimated from placement (no SPEF given)"
}

# ---------------------------------------------------------------- register arrivals
# The arrival is the latest rising clock edge at each register's clock pin,
# from the clock's source at time zero.
proc arrival_of {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

proc statistics {values} {
  set count [llength $values]
  set low   [tcl::mathfunc::min {*}$values]
  set high  [tcl::mathfunc::max {*}$values]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [list $count $low $high [expr {$total / $count}] [expr {$high - $low}]]
}

# The SRAMs' views model them as registers, so they are taken out by master.
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
set macro_masters [lsort -unique $macro_masters]

if {[llength [all_clocks]] == 0} {
  stop_check "$sdc_file defines no clock"
}
set clock_rows {}
set mean_arrival [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set values {}
  set missing 0
  foreach pin [all_registers -edge_triggered -clock_pins -clock $clock] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} {
      continue
    }
    set value [arrival_of $pin]
    if {$value eq ""} {
      incr missing
      continue
    }
    lappend values $value
  }
  if {[llength $values] == 0} {
    stop_check "clock $name reaches no register with an arrival"
  }
  lassign [statistics $values] count low high mean skew
  dict set mean_arrival $name $mean
  lappend clock_rows [list $name $count $missing $low $high $mean $skew]
}

# ---------------------------------------------------------------- SRAM clock offset
# A macro's clock pin is any input pin that carries a clock. Its offset is
# its arrival minus the mean arrival at the registers of the same clock.
set sram_rows {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
      continue
    }
    set value [arrival_of $pin]
    if {$value eq ""} {
      continue
    }
    set clock_name [get_name [lindex $clocks 0]]
    set offset [expr {$value - [dict get $mean_arrival $clock_name]}]
    lappend sram_rows [list [get_full_name $pin] [[$inst getMaster] getName] $clock_name $value $offset]
  }
}

# ---------------------------------------------------------------- clock network
# The core clock's network is walked from its port through buffers,
# inverters, delay cells and clock gates. A net that reaches a register or
# SRAM clock pin is a leaf net, every other net of the walk an upper-tree
# net. Each register is counted as ungated or behind the gate it follows.
proc is_repeater {master} {
  return [regexp {_(buf|inv|dlygate)[a-z0-9]*_[0-9]+$} [$master getName]]
}

set core_net [[$block findBTerm $clock_port] getNet]
if {$core_net eq "NULL"} {
  stop_check "port $clock_port drives no net"
}
set upper_nets  {}
set ungated     {}
set gate_leaves [dict create]
set tap_drivers {}
set frontier    [list [list $core_net ""]]
set seen        [dict create]
while {[llength $frontier]} {
  set next {}
  foreach item $frontier {
    lassign $item net gate
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if {[$master getType] eq "CORE_ANTENNACELL"} {
        continue
      } elseif {[$master isBlock]} {
        set leaf 1
      } elseif {[$master getName] eq $clock_gate_cell} {
        lappend next [list [[$inst findITerm GCLK] getNet] [$inst getName]]
      } elseif {[is_repeater $master]} {
        set output [$inst findITerm X]
        if {$output eq "NULL"} {
          set output [$inst findITerm Y]
        }
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend next [list [$output getNet] $gate]
        }
      } elseif {[$master isSequential]} {
        set leaf 1
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        if {$gate eq ""} {
          lappend ungated $pin
        } else {
          dict lappend gate_leaves $gate $pin
        }
      } else {
        stop_check "unknown cell [$inst getName] ([$master getName]) in the $clock_port network"
      }
    }
    if {!$leaf} {
      lappend upper_nets $net
    }
  }
  set frontier $next
}
if {[llength $ungated] == 0 || [dict size $gate_leaves] == 0} {
  stop_check "the $clock_port network holds no ungated register or no gated one"
}

proc pin_mean {names} {
  set values {}
  foreach pin [get_pins $names] {
    set value [arrival_of $pin]
    if {$value ne ""} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    stop_check "no arrival at [lindex $names 0] and the pins with it"
  }
  return [lindex [statistics $values] 3]
}

set ungated_mean [pin_mean $ungated]
set gate_rows {}
dict for {gate pins} $gate_leaves {
  set mean [pin_mean $pins]
  lappend gate_rows [list $gate [llength $pins] $mean [expr {$mean - $ungated_mean}]]
}

# Taps are the designed tree's endpoints: nets driven by a clock_tap cell
# and loaded by none.
set tap_rows {}
foreach net $upper_nets {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clock_tap_* [[$driver getInst] getName]]} {
    continue
  }
  set further 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match clock_tap_* [[$iterm getInst] getName]]} {
      set further 1
    }
  }
  if {!$further} {
    set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    lappend tap_rows [list [$net getName] [arrival_of $pin]]
  }
}

set cap_rows {}
set sta_corner [sta::cmd_corner]
foreach net $upper_nets {
  set sta_net [sta::find_net [$net getName]]
  if {$sta_net eq "NULL" || $sta_net eq ""} {
    stop_check "no timing net for [$net getName]"
  }
  lappend cap_rows [list [$net getName] [expr {[$sta_net capacitance $sta_corner max] * 1e12}]]
}
set cap_rows [lsort -real -decreasing -index 1 $cap_rows]

# ---------------------------------------------------------------- SRAM input hold
# The worst hold slack into the SRAMs' address, data and control pins, with
# the constraints' derates and uncertainty back in, as sign-off times them.
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set sram_inputs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin direction] eq "input" && [llength [get_property $pin clocks]] == 0} {
      lappend sram_inputs $pin
    }
  }
}
set sram_hold_paths [find_timing_paths -path_delay min -to $sram_inputs -group_path_count 1]
if {[llength $sram_hold_paths] == 0} {
  stop_check "no timed path ends at an SRAM input"
}
set sram_hold [get_property [lindex $sram_hold_paths 0] slack]
set sram_hold_pin [get_full_name [get_property [lindex $sram_hold_paths 0] endpoint]]

# ---------------------------------------------------------------- utilization
# Standard cells and SRAMs over the core, without padding, fill, decap or
# taps. The padding is reported on its own.
set cell_area    0.0
set macro_area   0.0
set padded_cells 0
set site_width   0
foreach row [$block getRows] {
  set site_width [[$row getSite] getWidth]
  break
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {$signal_pins >= 5} {
    incr padded_cells
  }
}
set core      [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set row_height 0
foreach row [$block getRows] {
  set row_height [[$row getSite] getHeight]
  break
}
set padding_area [expr {2.0 * $padded_cells * $site_width * $row_height}]
set square [expr {double($units) * $units * 1e6}]

# Spare gates in use carry logic only; a spare flop is a clock sink whether
# in use or not, and is measured with the other registers.
set spares_used 0
set spare_flops_used 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] eq $spare_tie_cell} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      incr spares_used
      incr spare_flops_used [[$inst getMaster] isSequential]
      break
    }
  }
}

# ================================================================ report
file mkdir [file dirname $report_file]
set channel [open $report_file w]
puts $channel "Clock measurement of [$block getName] at the $corner corner"
puts $channel ""
puts $channel [format "%-12s %s" DEF $def_file]
puts $channel [format "%-12s %s" Liberty [join $lib_files "\n             "]]
puts $channel [format "%-12s %s" SDC $sdc_file]
puts $channel [format "%-12s %s" parasitics $parasitics]
puts $channel [format "%-12s %s" derates "none"]
puts $channel [format "%-12s %s" spares "$spares_used spare cells in use, $spare_flops_used of them flops; spare flops are measured as registers"]
puts $channel ""
puts $channel "Insertion delay and skew at the registers (ns, latest rising arrival):"
puts $channel ""
puts $channel [format "%-8s %9s %9s %9s %9s %9s %9s" clock registers unclocked min max mean skew]
foreach row $clock_rows {
  lassign $row name count missing low high mean skew
  puts $channel [format "%-8s %9d %9d %9.3f %9.3f %9.3f %9.3f" $name $count $missing $low $high $mean $skew]
}
puts $channel ""
puts $channel "SRAM clock offset (arrival at the SRAM clock pin minus the mean arrival at"
puts $channel "the registers of its clock, ns):"
puts $channel ""
if {[llength $sram_rows] == 0} {
  puts $channel "  no SRAM clock pin carries a clock"
} else {
  puts $channel [format "%-64s %-6s %9s %9s" pin clock arrival offset]
  set offsets {}
  foreach row [lsort -index 0 $sram_rows] {
    lassign $row pin master clock_name value offset
    puts $channel [format "%-64s %-6s %9.3f %9.3f" $pin $clock_name $value $offset]
    lappend offsets $offset
  }
  lassign [statistics $offsets] count low high mean spread
  puts $channel ""
  puts $channel [format "%d SRAM clock pins, offset min %.3f max %.3f mean %.3f ns" $count $low $high $mean]
}
puts $channel ""
puts $channel [format "SRAM input hold, worst of %d pins: %.3f ns at %s" [llength $sram_inputs] $sram_hold $sram_hold_pin]
puts $channel ""
if {[llength $tap_rows]} {
  puts $channel "Arrival at each tap of the designed tree (output of its driver, ns):"
  puts $channel ""
  puts $channel [format "%-48s %9s" net arrival]
  foreach row [lsort -index 0 $tap_rows] {
    puts $channel [format "%-48s %9.3f" {*}$row]
  }
} else {
  puts $channel "No designed tap (clock_tap cell): the upper tree is the tree builder's."
}
puts $channel ""
puts $channel [format "Leaf mean behind each gate against the ungated mean of %.3f ns (%d registers):" \
  $ungated_mean [llength $ungated]]
puts $channel ""
puts $channel [format "%-64s %9s %9s %9s" gate registers mean offset]
set offsets {}
foreach row [lsort -index 0 $gate_rows] {
  puts $channel [format "%-64s %9d %9.3f %+9.3f" {*}$row]
  lappend offsets [lindex $row 3]
}
lassign [statistics $offsets] count low high
puts $channel ""
puts $channel [format "%d gates, offset min %+.3f max %+.3f ns" $count $low $high]
puts $channel ""
puts $channel [format "Capacitance of the %d upper-tree nets of %s (pF, largest first):" [llength $cap_rows] $clock_port]
puts $channel ""
puts $channel [format "%-48s %9s" net pF]
foreach row $cap_rows {
  puts $channel [format "%-48s %9.3f" {*}$row]
}
puts $channel ""
puts $channel "Utilization (standard cells and SRAMs over the core, without padding, fill or taps):"
puts $channel ""
puts $channel [format "%-24s %10.4f mm2" "standard cells" [expr {$cell_area / $square}]]
puts $channel [format "%-24s %10.4f mm2" "SRAMs" [expr {$macro_area / $square}]]
puts $channel [format "%-24s %10.4f mm2" "core" [expr {$core_area / $square}]]
puts $channel [format "%-24s %10.2f %%" "utilization" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $channel [format "%-24s %10.4f mm2 (%d cells, one site each side)" "padding" \
  [expr {$padding_area / $square}] $padded_cells]
puts $channel [format "%-24s %10.2f %%" "with padding" \
  [expr {100.0 * ($cell_area + $macro_area + $padding_area) / $core_area}]]
# ================================================================ targets
# Skew and insertion over every register of the core clock, the SRAM clock
# advance (mean register arrival less the SRAM's) and the upper-tree net
# capacitance at slow, and SRAM input hold at both corners.
set skew_limit  [setting CLOCKS_SKEW_LIMIT [dict get $clock_skew_limit $corner]]
set checks {}
foreach row $clock_rows {
  lassign $row name count missing low high mean skew
  if {$name ne $clock_port} {
    continue
  }
  lappend checks [list "$name skew" $skew <= $skew_limit]
  if {$missing > 0} {
    lappend checks [list "$name registers without an arrival" $missing <= 0]
  }
  if {$corner eq "slow"} {
    lappend checks [list "$name mean insertion" $mean <= $clock_insertion_limit]
  }
}
if {$corner eq "slow"} {
  lassign $sram_advance_window advance_low advance_high
  foreach row $sram_rows {
    set advance [expr {-[lindex $row 4]}]
    lappend checks [list "SRAM advance [lindex $row 0]" $advance >= $advance_low]
    lappend checks [list "SRAM advance [lindex $row 0]" $advance <= $advance_high]
  }
  lassign [lindex $cap_rows 0] net cap
  lappend checks [list "upper-tree net $net" $cap <= $upper_net_cap_limit]
}
lappend checks [list "SRAM input hold" $sram_hold >= 0.0]

set failed {}
puts $channel ""
puts $channel "Targets:"
puts $channel ""
foreach check $checks {
  lassign $check label value relation limit
  set pass [expr "\$value $relation \$limit"]
  if {!$pass} {
    lappend failed $label
  }
  puts $channel [format "%-4s %-76s %9.3f %s %.3f" [expr {$pass ? "ok" : "FAIL"}] $label $value $relation $limit]
}
puts $channel ""
if {[llength $failed]} {
  puts $channel "clocks: FAIL, [llength $failed] targets missed"
} else {
  puts $channel "clocks: measured, every target met"
}
close $channel

puts [exec cat $report_file]
exit [expr {[llength $failed] ? 1 : 0}]
