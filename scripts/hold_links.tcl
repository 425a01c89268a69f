# ============================================================================
# hold_links.tcl : hold at the SRAM inputs and on scan links between clock
#                  gates, one mode and corner, with sign-off's parasitics
# ============================================================================
#
# Lists, for review finding H2 of the release 3.0 review:
#   - every SRAM input pin's worst hold slack (one row a pin, worst first),
#     and the names of those without a path (tied or constant);
#   - every scan link whose launching and capturing registers sit behind
#     different clock gates, or one behind a gate and one on the free clock,
#     with its hold slack (one row a link, worst first), and the count of
#     links of each kind.
# A register's gate is found by walking its clock pin's net up through
# single-input cells (tree buffers, inverters) to a clock gate's output or to
# the clock port. A link's launching register is found by walking the SCD
# pin's net up through single-input cells (hold buffers, delay cells) and
# lockup latches to a register output or a port.
#
# Environment: LINKS_DB, LINKS_SPEF, LINKS_MODE (func or shift), LINKS_CORNER
# (slow or fast), LINKS_REPORT. Any unreadable input, a register whose gate
# cannot be found or a pin without a path fails the script.

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl

proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

set database [setting LINKS_DB     build/coadd/eco/coadd.odb]
set spef     [setting LINKS_SPEF   build/coadd/signoff/parasitics/fast_1p32V_m40C.spef]
set mode     [setting LINKS_MODE   shift]
set corner   [setting LINKS_CORNER fast]
set report   [setting LINKS_REPORT build/coadd/eco/hold_links_${mode}_$corner.rpt]

proc fail {message} {
  puts stderr "hold_links: FAIL, $message"
  exit 2
}

foreach file [list $database $spef $root/constraints/$mode.sdc] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
if {$mode ni {func shift} || $corner ni {slow fast}} {
  fail "mode $mode or corner $corner unknown"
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

set block [ord::get_db_block]

# ---------------------------------------------------------------- netlist walks
# Input and output signal terminals of an instance.
proc signal_terms {inst direction} {
  set terms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[[$iterm getMTerm] getIoType] eq $direction} {
      lappend terms $iterm
    }
  }
  return $terms
}

# The driving instance terminal of a net, or the port name, or "".
proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list iterm $iterm]
    }
  }
  return {}
}

proc is_clock_gate {inst} {
  return [expr {[[$inst getMaster] getName] eq $::clock_gate_cell}]
}

proc is_register {inst} {
  set master [$inst getMaster]
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] in {CLK GATE_N}} {
      return 1
    }
  }
  return 0
}

# The clock gate behind which a clock net lies, "free" for the clock port.
set gate_of_net [dict create]
proc net_gate {net} {
  global gate_of_net
  set name [$net getName]
  if {[dict exists $gate_of_net $name]} {
    return [dict get $gate_of_net $name]
  }
  set driver [net_driver $net]
  if {![llength $driver]} {
    error "clock net $name has no driver"
  }
  lassign $driver kind what
  if {$kind eq "port"} {
    set gate "free:$what"
  } else {
    set inst [$what getInst]
    if {[is_clock_gate $inst]} {
      set gate [$inst getName]
    } else {
      set inputs [signal_terms $inst INPUT]
      if {[llength $inputs] != 1} {
        error "clock net $name is driven by [$inst getName] ([[$inst getMaster] getName]) with [llength $inputs] inputs"
      }
      set gate [net_gate [[lindex $inputs 0] getNet]]
    }
  }
  dict set gate_of_net $name $gate
  return $gate
}

proc register_gate {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK GATE_N}} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "register [$inst getName] has no clock net"
      }
      return [net_gate $net]
    }
  }
  error "register [$inst getName] has no clock pin"
}

# The register (or port) that launches into a scan input, through buffers,
# delay cells and lockup latches.
proc scan_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {![llength $driver]} {
      error "scan net [$net getName] has no driver"
    }
    lassign $driver kind what
    if {$kind eq "port"} {
      return [list port $what]
    }
    set inst [$what getInst]
    set master [[$inst getMaster] getName]
    if {[string match *tie* $master]} {
      return [list tie $inst]
    }
    if {[is_register $inst] && ![string match *dllrq* $master] && ![string match *dlh* $master]} {
      return [list register $inst]
    }
    # A lockup latch passes its D input on; any other cell has one input.
    set inputs {}
    foreach iterm [signal_terms $inst INPUT] {
      if {[[$iterm getMTerm] getName] in {D A}} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      error "scan net [$net getName] is driven by [$inst getName] ($master), not a register, buffer or latch"
    }
    set net [[lindex $inputs 0] getNet]
  }
  error "scan net [$net getName]: no register within 64 cells"
}

proc hold_slack {pin} {
  set paths [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

# ---------------------------------------------------------------- SRAM inputs
set sram_rows {}
set sram_untimed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [signal_terms $inst INPUT] {
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins $name]
    if {[sta::is_clock $pin] || [[$iterm getMTerm] getName] eq "A_CLK"} {
      continue
    }
    set slack [hold_slack $pin]
    if {$slack eq ""} {
      # Tied or constant pins (delay selects, unused mask bits) have no
      # path; they are named in the report, not timed.
      lappend sram_untimed $name
      continue
    }
    lappend sram_rows [list $slack $name]
  }
}
if {![llength $sram_rows]} {
  fail "no SRAM input with a hold path"
}
set sram_rows [lsort -real -index 0 $sram_rows]

# ---------------------------------------------------------------- scan links
set link_rows {}
set link_counts [dict create same 0 gate_to_gate 0 gate_to_free 0 free_to_gate 0 port 0]
# The scan links are timed in shift mode alone (func mode holds scan_en low).
foreach inst [expr {$mode eq "shift" ? [$block getInsts] : {}}] {
  set scd ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      set scd $iterm
    }
  }
  if {$scd eq "" || [$scd getNet] eq "NULL"} {
    continue
  }
  lassign [scan_source [$scd getNet]] kind source
  if {$kind eq "tie"} {
    # A spare register's tied scan input is no link.
    continue
  }
  if {$kind eq "port"} {
    dict incr link_counts port
    set to_gate [register_gate $inst]
    set slack [hold_slack [get_pins [$inst getName]/SCD]]
    if {$slack eq ""} {
      fail "scan link from $source into [$inst getName]/SCD has no hold path"
    }
    lappend link_rows [list $slack port $source $to_gate [$inst getName]]
    continue
  }
  set from_gate [register_gate $source]
  set to_gate   [register_gate $inst]
  if {$from_gate eq $to_gate} {
    dict incr link_counts same
    continue
  }
  set from_free [string match free:* $from_gate]
  set to_free   [string match free:* $to_gate]
  if {!$from_free && !$to_free} {
    set class gate_to_gate
  } elseif {$from_free} {
    set class free_to_gate
  } else {
    set class gate_to_free
  }
  dict incr link_counts $class
  set slack [hold_slack [get_pins [$inst getName]/SCD]]
  if {$slack eq ""} {
    fail "scan link into [$inst getName]/SCD has no hold path"
  }
  lappend link_rows [list $slack $class "$from_gate [$source getName]" $to_gate [$inst getName]]
}
set link_rows [lsort -real -index 0 $link_rows]

# ---------------------------------------------------------------- report
set out [open $report w]
puts $out "hold_links: $mode mode, $corner corner, parasitics $spef"
puts $out ""
puts $out "SRAM inputs: [llength $sram_rows] pins, worst [format %.4f [lindex $sram_rows 0 0]] ns"
puts $out "SRAM inputs without a hold path (tied or constant): [llength $sram_untimed], by pin"
set untimed_pins [dict create]
foreach name $sram_untimed {
  regsub {\[[0-9]+\]$} [lindex [split $name /] end] {} pin
  dict incr untimed_pins $pin
}
foreach pin [lsort [dict keys $untimed_pins]] {
  puts $out [format "           %-14s %5d" $pin [dict get $untimed_pins $pin]]
}
puts $out [format "%9s  %s" "slack ns" pin]
foreach row $sram_rows {
  puts $out [format "%9.4f  %s" {*}$row]
}
puts $out ""
set across [expr {[dict get $link_counts gate_to_gate] + [dict get $link_counts gate_to_free] \
  + [dict get $link_counts free_to_gate] + [dict get $link_counts port]}]
if {$mode ne "shift"} {
  puts $out "scan links: not timed in $mode mode (scan_en held low); see shift mode"
} else {
  puts $out "scan links: [dict get $link_counts same] within one gate or the free clock;\
    [dict get $link_counts gate_to_gate] gate to gate, [dict get $link_counts gate_to_free] gate to free,\
    [dict get $link_counts free_to_gate] free to gate, [dict get $link_counts port] from a port"
  if {[llength $link_rows]} {
    puts $out "worst link across gates: [format %.4f [lindex $link_rows 0 0]] ns"
  }
  puts $out [format "%9s  %-12s %-60s %-40s %s" "slack ns" class "from (gate, register or port)" "to gate" "to register"]
  foreach row $link_rows {
    puts $out [format "%9.4f  %-12s %-60s %-40s %s" {*}$row]
  }
}
close $out
set links [expr {$mode ne "shift" ? "scan links not timed" : \
  "$across links across gates or from ports, worst [format %.4f [lindex $link_rows 0 0]] ns"}]
puts "hold_links: $mode $corner: SRAM inputs worst [format %.4f [lindex $sram_rows 0 0]] ns over [llength $sram_rows]; $links"
