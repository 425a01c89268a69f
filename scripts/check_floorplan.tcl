# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl
source $root/flow/pin_order.tcl
source $root/flow/scan.tcl

set stage    [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "place"}]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(FLOW_BUILD)/$stage/$design_name.odb"}]
set report   [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : "$::env(FLOW_BUILD)/$stage/check_floorplan.rpt"}]

set failures 0
set lines    {}

proc result {name ok detail} {
  global failures lines
  if {!$ok} {
    incr failures
  }
  lappend lines [format "%-5s %-28s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
}

read_db $database

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [$db getTech]
set units [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# ---------------------------------------------------------------- outline
# The frozen outline: the core rows of the settings, their margins, and a die
# exactly twice as wide as it is high.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set die_h  [expr {($core_rows * $row_height + 2 * round($core_margin * $units)) / double($units)}]
set die_w  [expr {$die_h / $die_aspect}]
set die_dx [expr {[$die dx] / double($units)}]
set die_dy [expr {[$die dy] / double($units)}]
result outline [expr {abs($die_dx - $die_w) < 0.005 && abs($die_dy - $die_h) < 0.005}] \
  [format "die %.2f x %.2f um (frozen %.2f x %.2f um)" $die_dx $die_dy $die_w $die_h]
set core_row_count [llength [lsort -unique [lmap row [$block getRows] {lindex [$row getOrigin] 1}]]]
result core_rows [expr {$core_row_count == $core_rows}] "$core_row_count rows (frozen $core_rows)"

# ---------------------------------------------------------------- utilization
# Cells and SRAMs over the core, without padding or fill. Repair buffers and
# tie cells come on top of the synthesized netlist, hence the band.
set cell_area  0.0
set macro_area 0.0
set unplaced   0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match *fill* [$master getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area   [expr {double([$core dx]) * [$core dy] / $units / $units}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
lassign $utilization_band low high
result utilization [expr {$utilization >= $low && $utilization <= $high && $cell_area > 0}] \
  [format "%.2f %% (band %.0f to %.0f %%)" [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]
result placed [expr {$unplaced == 0 && [llength [$block getInsts]] > 0}] "$unplaced unplaced instances"

# ---------------------------------------------------------------- macros
set macros   0
set bad      {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  set orient [$inst getOrient]
  if {$orient ni {R0 MX}} {
    lappend bad "[$inst getName] $orient"
  }
}
result macro_count [expr {$macros == 4 * $lane_count + 1}] "$macros SRAMs"
result macro_orientation [expr {[llength $bad] == 0 && $macros > 0}] \
  [expr {[llength $bad] ? [join $bad {, }] : "R0 and MX only"}]

# ---------------------------------------------------------------- row gaps
# No row, and so no cell or fill with its NWell, within 2.19 um of an SRAM's
# lower or upper edge (NW.b1: 1.8 um of PWell, NWell 0.39 um past the row).
set least_gap [expr {round(2.19 * $units)}]
set close_rows 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} {
      continue
    }
    set below [expr {[$box yMin] - [$row_box yMax]}]
    set above [expr {[$row_box yMin] - [$box yMax]}]
    if {($below >= 0 && $below < $least_gap) || ($above >= 0 && $above < $least_gap) || ($below < 0 && $above < 0)} {
      incr close_rows
    }
  }
}
result row_gaps [expr {$close_rows == 0}] "$close_rows row segments within 2.19 um of an SRAM edge"

# ---------------------------------------------------------------- keep-outs
# No cell within the row halo of an SRAM, none in a hard blockage.
set halo_x [expr {round($macro_halo_x * $units)}]
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - $halo_x}] [$box yMin] [expr {[$box xMax] + $halo_x}] [$box yMax]]
  }
}
set hard 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    incr hard
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach area $blocked {
    lassign $area x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      incr intruders
    }
  }
}
result keepout_cells [expr {$intruders == 0 && $hard > 0}] "$intruders cells in SRAM halos or blockages, $hard blockages"

# ---------------------------------------------------------------- reserved tracks
# Every fourth Metal5 track from the die origin: not in the track grid, under
# a blockage across the die, and clear of every supply shape.
set layer  [$tech findLayer $reserved_layer]
set pitch  [expr {round($track_pitch_y * $units)}]
set period [expr {$reserved_period * $pitch}]
set half   [expr {round($reserved_width * $units) / 2}]
set spacing [$layer getSpacing]

set grid [$block findTrackGrid $layer]
set on_track 0
if {$grid eq "NULL"} {
  set on_track -1
} else {
  foreach y [$grid getGridY] {
    if {$y % $period == 0} {
      incr on_track
    }
  }
}
result reserved_tracks_grid [expr {$on_track == 0}] "$on_track reserved tracks in the Metal5 track grid"

set covered {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $layer && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
    set track [expr {$period * round(double([$box yMin] + [$box yMax]) / 2 / $period)}]
    if {[$box yMin] <= max(0, $track - $half) && [$box yMax] >= min([$die yMax], $track + $half)} {
      dict set covered $track 1
    }
  }
}
set missing 0
for {set y 0} {$y <= [$die yMax]} {incr y $period} {
  if {![dict exists $covered $y]} {
    incr missing
  }
}
result reserved_tracks_blocked [expr {$missing == 0}] "$missing reserved tracks without a blockage"

proc metal5_boxes {box layer} {
  if {![$box isVia]} {
    if {[$box getTechLayer] eq $layer} {
      return [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
    return {}
  }
  set boxes {}
  foreach shape [$box getViaBoxes] {
    if {[$shape getTechLayer] eq $layer} {
      lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $boxes
}

set shapes 0
set clashes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      foreach shape [metal5_boxes $box $layer] {
        lassign $shape x0 y0 x1 y1
        incr shapes
        set track [expr {$period * round(double($y0 + $y1) / 2 / $period)}]
        foreach reserved [list [expr {$track - $period}] $track [expr {$track + $period}]] {
          if {$y0 < $reserved + $half + $spacing && $y1 > $reserved - $half - $spacing} {
            incr clashes
          }
        }
      }
    }
  }
}
result reserved_tracks_clear [expr {$clashes == 0 && $shapes > 0}] \
  "$clashes of $shapes supply Metal5 shapes within spacing of a reserved track"

set iterator [odb::dbWireShapeItr]
set shape    [odb::dbShape]
set wires    0
set crossing 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia] || [$shape getTechLayer] ne $layer} {
      continue
    }
    incr wires
    set y0 [$shape yMin]
    set y1 [$shape yMax]
    set track [expr {$period * round(double($y0 + $y1) / 2 / $period)}]
    if {$y0 < $track + $half + $spacing && $y1 > $track - $half - $spacing} {
      incr crossing
    }
  }
}
result reserved_tracks_signal [expr {$crossing == 0}] \
  "$crossing of $wires signal Metal5 shapes within spacing of a reserved track"

# ---------------------------------------------------------------- rails and stacks
# Every Metal1 rail segment carries at least one Via1 of its own net.
set rails 0
set bare  0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    result rails_$net_name 0 "no net $net_name"
    continue
  }
  set segments {}
  set vias {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        if {[[$via getBottomLayer] getName] eq "Metal1"} {
          lappend vias [$box getViaXY]
        }
      } elseif {[[$box getTechLayer] getName] eq "Metal1" && [$box getWireShapeType] eq "FOLLOWPIN"} {
        lappend segments [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }
  foreach segment $segments {
    lassign $segment x0 x1 y0 y1
    incr rails
    set stacked 0
    foreach via $vias {
      lassign $via x y
      if {$x > $x0 && $x < $x1 && $y >= $y0 && $y <= $y1} {
        set stacked 1
        break
      }
    }
    if {!$stacked} {
      incr bare
    }
  }
}
result rails_without_stack [expr {$bare == 0 && $rails > 0}] "$bare of $rails rail segments"

# ---------------------------------------------------------------- pins
proc pin_centre {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    return {}
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
    [$box xMin] [$box yMin]]
}

proc check_row {name pins edge} {
  global die units
  set previous -1
  set errors {}
  set first {}
  set last  {}
  foreach pin $pins {
    set centre [pin_centre $pin]
    if {$centre eq ""} {
      lappend errors "$pin missing"
      continue
    }
    lassign $centre x y x0 y0
    set along [expr {$edge eq "south" ? $x : $y}]
    set across [expr {$edge eq "south" ? $y0 : $x0}]
    if {$across != 0} {
      lappend errors "$pin off the $edge edge"
    }
    if {$along <= $previous} {
      lappend errors "$pin out of order"
    }
    set previous $along
    if {$first eq ""} {
      set first $along
    }
    set last $along
  }
  result pins_$name [expr {[llength $errors] == 0}] \
    [expr {[llength $errors] ? [join [lrange $errors 0 4] {, }] : \
    [format "%d pins, %.1f to %.1f um" [llength $pins] [expr {$first / double($units)}] [expr {$last / double($units)}]]}]
  return [list $first $last]
}

lassign [check_row input_bus $input_bus_pins south] input_first input_last
lassign [check_row output_bus $output_bus_pins south] output_first output_last
result pins_bus_sides [expr {$input_last ne "" && $output_first ne "" && \
  $input_last < [$die xMax] / 2 && $output_first > [$die xMax] / 2}] "input west half, output east half"
foreach group {scan clock register} {
  check_row $group [set ${group}_pins] west
}

set listed [concat $input_bus_pins $output_bus_pins $scan_pins $clock_pins $register_pins]
set stray {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getName] ni $listed} {
    lappend stray [$bterm getName]
  }
}
result pins_listed [expr {[llength $stray] == 0}] \
  [expr {[llength $stray] ? [join [lrange $stray 0 4] {, }] : "every port in the pin order"}]

# ---------------------------------------------------------------- routing layers
set top_allowed [lindex [split $signal_layers -] 1]
set top_clock   [lindex [split $clock_layers -] 1]
set top_level   [[$tech findLayer $top_allowed] getRoutingLevel]
set above   0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set layer_db [[$decoder getTechVia] getTopLayer]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      set layer_db [[$decoder getVia] getTopLayer]
    } else {
      set layer_db [$decoder getLayer]
    }
    if {[$layer_db getRoutingLevel] > $top_level} {
      incr above
    }
  }
}
result routing_layers [expr {$top_allowed eq "Metal5" && $top_clock eq "Metal5" && $above == 0}] \
  "signal $signal_layers, clock $clock_layers, $above wire shapes above $top_allowed"

# ---------------------------------------------------------------- padding
# A cell with five or more signal pins keeps one free site on each side.
set site_units [expr {round($track_pitch_x * $units)}]
set rows [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match *fill* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set padded [expr {[llength [master_pins $master]] >= $padding_pin_count}]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $padded]
}
set checked 0
set tight   0
dict for {y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  for {set index 1} {$index < [llength $cells]} {incr index} {
    lassign [lindex $cells [expr {$index - 1}]] left_x0 left_x1 left_padded
    lassign [lindex $cells $index] right_x0 right_x1 right_padded
    if {$left_padded || $right_padded} {
      incr checked
      if {$right_x0 - $left_x1 < $padding_sites * $site_units} {
        incr tight
      }
    }
  }
}
result padding [expr {$tight == 0 && $checked > 0}] "$tight of $checked padded neighbour pairs closer than $padding_sites site"

# ---------------------------------------------------------------- scan chains
# Chains are traced from each scan input through buffers that repair added.
proc is_buffer {inst} {
  set inputs  0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1 && ![is_scan_cell $inst]}]
}

# Hold repair can string many delay buffers between two flops of a chain.
proc scan_loads {net} {
  global scan_out_port
  set loads {}
  set nets  [list $net]
  for {set depth 0} {$depth < 64 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[string match "$scan_out_port\\\[*" [$bterm getName]]} {
          lappend loads $bterm
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          lappend loads $inst
        } elseif {[is_buffer $inst]} {
          set output [[signal_iterm $inst 1] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        }
      }
    }
    set nets $next
  }
  return $loads
}

set chain_flops 0
set chain_errors {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set input  [$block findBTerm "$scan_in_port\[$chain\]"]
  set output [$block findBTerm "$scan_out_port\[$chain\]"]
  if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL"} {
    lappend chain_errors "chain $chain has no ports"
    continue
  }
  set expected [expr {$chain == $scan_axi_chain ? $axi_clock_port : $clock_port}]
  set net     [$input getNet]
  set length  0
  set last    ""
  set ended   ""
  while {$ended eq ""} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set ended "chain $chain forks or stops after $length flops"
    } elseif {[lindex $loads 0] eq $output} {
      set ended done
    } elseif {[string match *dbBTerm [lindex $loads 0]]} {
      set ended "chain $chain reaches another port"
    } else {
      set last [lindex $loads 0]
      incr length
      if {[scan_domain $last] ne $expected} {
        set ended "chain $chain leaves $expected at [$last getName]"
      }
      set net [[$last findITerm Q] getNet]
      if {$net eq "NULL" || $length > 100000} {
        set ended "chain $chain stops after $length flops"
      }
    }
  }
  if {$ended ne "done"} {
    lappend chain_errors $ended
  } elseif {$length == 0} {
    lappend chain_errors "chain $chain is empty"
  } elseif {[is_sync_first $last]} {
    lappend chain_errors "chain $chain ends on [$last getName]"
  }
  incr chain_flops $length
}
# Spare flops stay off the chains, so they are counted apart. One that a
# chain reaches still counts in chain_flops and fails the coverage.
set scan_cells 0
set spare_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  if {[is_scan_cell $inst]} {
    if {[string match spare_* [$inst getName]]} {
      incr spare_flops
    } else {
      incr scan_cells
    }
  } elseif {[scan_twin [$inst getMaster]] ne ""} {
    incr plain_flops
  }
}
result scan_chains [expr {[llength $chain_errors] == 0}] \
  [expr {[llength $chain_errors] ? [join [lrange $chain_errors 0 3] {, }] : "$scan_chain_count chains, one domain each"}]
result scan_coverage [expr {$chain_flops == $scan_cells && $scan_cells > 0 && $plain_flops == 0}] \
  "$chain_flops of $scan_cells scan flops on chains, $spare_flops spare flops outside the chains (spare_*), $plain_flops flops without scan"

# ---------------------------------------------------------------- verdict
set verdict [expr {$failures ? "floorplan check FAILED ($failures)" : "floorplan check passed"}]
lappend lines $verdict
file mkdir [file dirname $report]
set file [open $report w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
if {$failures} {
  exit 1
}
