# ============================================================================
# scan.tcl : scan cell swap, chain stitching and scan enable tree
# ============================================================================

# ---------------------------------------------------------------- scan twins
# A flop's scan twin has the same name with an "s" after the library prefix,
# and all of the flop's pins plus SCD and SCE.
set scan_twins [dict create]

proc master_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend pins [$mterm getName]
    }
  }
  return [lsort $pins]
}

proc scan_twin {master} {
  global scan_twins
  set name [$master getName]
  if {[dict exists $scan_twins $name]} {
    return [dict get $scan_twins $name]
  }
  set twin ""
  if {[regsub {^([a-z0-9]+_)} $name {\1s} twin_name]} {
    set candidate [[ord::get_db] findMaster $twin_name]
    if {$candidate ne "NULL" && $candidate ne ""} {
      set expected [lsort [concat [master_pins $master] SCD SCE]]
      if {[master_pins $candidate] eq $expected} {
        set twin $candidate
      }
    }
  }
  dict set scan_twins $name $twin
  return $twin
}

proc is_scan_cell {inst} {
  return [expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}]
}

# ---------------------------------------------------------------- swap
proc scan_swap {} {
  global scan_enable_port
  set block  [ord::get_db_block]
  set enable [[$block findBTerm $scan_enable_port] getNet]
  set count  0
  foreach inst [$block getInsts] {
    set twin [scan_twin [$inst getMaster]]
    if {$twin eq ""} {
      continue
    }
    set name [$inst getName]
    set scan [odb::dbInst_create $block $twin "${name}__scan"]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        [$scan findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    odb::dbInst_destroy $inst
    $scan rename $name
    [$scan findITerm SCE] connect $enable
    incr count
  }
  puts "scan: $count flops swapped for scan flops"
}

# ---------------------------------------------------------------- clock domain
# Follow the clock pin back through gates and buffers to a port.
proc scan_domain {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [signal_iterm $driver 0]
    }
  }
  return ""
}

# ---------------------------------------------------------------- chain order
# Flops are handled as records {inst x y}.
proc flop_record {inst} {
  set box [$inst getBBox]
  return [list $inst [$box xCenter] [$box yCenter]]
}

# A chain runs east through the lower half of its band and back west through
# the upper half, so both ends lie near the west edge.
proc band_order {records} {
  set records [lsort -integer -index 2 $records]
  set middle  [expr {[llength $records] / 2}]
  set east    [lsort -integer -index 1 [lrange $records 0 [expr {$middle - 1}]]]
  set west    [lsort -integer -decreasing -index 1 [lrange $records $middle end]]
  return [lmap record [concat $east $west] {lindex $record 0}]
}

proc is_sync_first {inst} {
  global scan_sync_first
  foreach pattern $scan_sync_first {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

proc avoid_sync_end {chain} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    set inst [lindex $chain $index]
    if {![is_sync_first $inst]} {
      return [concat [lreplace $chain $index $index] [list $inst]]
    }
  }
  error "scan chain holds only synchronizer first stages"
}

# ---------------------------------------------------------------- ports
proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net   [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]__scan_q"]
    $iterm connect $net
  }
  return $net
}

proc signal_iterm {inst output} {
  foreach iterm [$inst getITerms] {
    if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc is_tie {inst} {
  return [expr {[signal_iterm $inst 0] eq ""}]
}

# The scan outputs are tied low in the RTL. The tie, and the port buffers
# behind it, give way to the chain's last flop.
proc drive_port {port net} {
  set load   [[ord::get_db_block] findBTerm $port]
  set driver [net_driver [$load getNet]]
  set depth  0
  while {$driver ne "" && ![is_tie $driver]} {
    if {[incr depth] > 8} {
      error "port $port is driven by logic, not by a tie"
    }
    set load   [signal_iterm $driver 0]
    set driver [net_driver [$load getNet]]
  }
  $load disconnect
  $load connect $net
  if {$driver ne ""} {
    set tie_net [[signal_iterm $driver 1] getNet]
    if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $tie_net
    }
  }
}

# ---------------------------------------------------------------- stitch
proc scan_stitch {} {
  global scan_chain_count scan_axi_chain clock_port axi_clock_port scan_in_port scan_out_port
  set block [ord::get_db_block]
  set core_flops {}
  set axi_flops  {}
  foreach inst [$block getInsts] {
    if {![is_scan_cell $inst]} {
      continue
    }
    set domain [scan_domain $inst]
    if {$domain eq $clock_port} {
      lappend core_flops [flop_record $inst]
    } elseif {$domain eq $axi_clock_port} {
      lappend axi_flops [flop_record $inst]
    } else {
      error "scan flop [$inst getName] has no known clock ($domain)"
    }
  }

  # bands of equal count from south to north
  set core_flops  [lsort -integer -index 2 $core_flops]
  set core_chains [expr {$scan_chain_count - 1}]
  set total [llength $core_flops]
  set chains [dict create]
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $total / $core_chains}]
    set last  [expr {($chain + 1) * $total / $core_chains - 1}]
    dict set chains $chain [band_order [lrange $core_flops $first $last]]
  }
  dict set chains $scan_axi_chain [band_order $axi_flops]

  set report {}
  dict for {chain flops} $chains {
    set flops [avoid_sync_end $flops]
    set net [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
    foreach inst $flops {
      set scan_data [$inst findITerm SCD]
      $scan_data disconnect
      $scan_data connect $net
      set net [output_net $inst]
    }
    drive_port "$scan_out_port\[$chain\]" $net
    lappend report [format "chain %2d  %-5s %6d flops  first %s  last %s" $chain \
      [expr {$chain == $scan_axi_chain ? $axi_clock_port : $clock_port}] [llength $flops] \
      [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  }
  return [join $report \n]
}

# ---------------------------------------------------------------- scan enable tree
proc scan_enable_tree {buffer_name fanout} {
  global scan_enable_port
  set net [[[ord::get_db_block] findBTerm $scan_enable_port] getNet]
  buffer_tree $net $buffer_name $fanout scan_enable
}
