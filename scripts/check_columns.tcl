# ============================================================================
# check_columns.tcl : lane cell area inside each lane's column
# ============================================================================

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl
source $root/flow/regions.tcl

foreach name {COLUMNS_DB COLUMNS_REPORT} {
  if {![info exists ::env($name)]} {
    error "check_columns: $name is not set"
  }
}
set database $::env(COLUMNS_DB)
set report   $::env(COLUMNS_REPORT)

set column_count $lane_count

read_db $database
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# ---------------------------------------------------------------- names
# Synthesized cells carry their unit in the name. Cells that the flow added
# are listed by family, so that a new family stops the check until it is
# named here.
set shared_units {u_dispatch u_merge u_regs u_axi u_reference}
set added_families {
  clkbuf_* clkload* clone* fanout* hold* input* output* load* max* rebuffer*
  remap* split* wire* reset_tree_* scan_enable_* sram_clock_* clock_split_* test_mode_buffer*
}

proc left_out {master} {
  set name [$master getName]
  foreach {kind pattern} {fill sg13g2_fill_* decap *decap* antenna *antenna*} {
    if {[string match -nocase $pattern $name]} {
      return $kind
    }
  }
  return ""
}

proc synthesized_unit {name} {
  global shared_units
  if {[regexp {^g_lane\\\[([0-9]+)\\\]\.} $name -> lane]} {
    return lane$lane
  }
  if {[regexp {^(u_[A-Za-z0-9_]+)\.} $name -> unit] || [regexp {^_[0-9]+_$} $name]} {
    return [expr {[info exists unit] && $unit in $shared_units ? $unit : "other"}]
  }
  return ""
}

proc is_added {name} {
  global added_families
  foreach family $added_families {
    if {[string match $family $name]} {
      return 1
    }
  }
  return 0
}

# ---------------------------------------------------------------- connectivity
# An added cell takes the units that its output nets reach, through further
# added cells, up to synthesized cells, SRAMs and ports. A port counts as
# shared logic. Spares and left-out cells add nothing.
proc reached_units {inst} {
  global reached
  set name [$inst getName]
  if {[info exists reached($name)]} {
    return $reached($name)
  }
  set reached($name) {}
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal]} {
      continue
    }
    if {[llength [$net getBTerms]]} {
      lappend found other
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set load_inst [$load getInst]
      set load_name [$load_inst getName]
      if {$load_inst eq $inst || [string match spare_* $load_name] || [left_out [$load_inst getMaster]] ne ""} {
        continue
      }
      set unit [synthesized_unit $load_name]
      if {$unit ne ""} {
        lappend found $unit
      } elseif {[is_added $load_name]} {
        lappend found {*}[reached_units $load_inst]
      } else {
        lappend found other
      }
    }
  }
  set reached($name) [lsort -unique $found]
  return $reached($name)
}

# ---------------------------------------------------------------- attribution
set lanes      {}
set unparsed   {}
set unplaced   {}
array set left_count {fill 0 decap 0 antenna 0}
set spare_count 0
set spare_area  0.0
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$inst getName]
  if {[$master isBlock]} {
    continue
  }
  set kind [left_out $master]
  if {$kind ne ""} {
    incr left_count($kind)
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[string match spare_* $name]} {
    incr spare_count
    set spare_area [expr {$spare_area + $area}]
    continue
  }
  set unit  [synthesized_unit $name]
  set flow_added 0
  if {$unit eq "" && [is_added $name]} {
    set flow_added 1
    set targets [reached_units $inst]
    set unit    [expr {[llength $targets] == 1 ? [lindex $targets 0] : "other"}]
  }
  if {$unit eq ""} {
    lappend unparsed $name
    continue
  }
  if {![$inst isPlaced]} {
    lappend unplaced $name
    continue
  }
  if {[regexp {^lane([0-9]+)$} $unit -> lane] && $lane ni $lanes} {
    lappend lanes $lane
  }
  set box [$inst getBBox]
  lappend cells [list $unit $flow_added $area [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  if {!$flow_added && $unit in $shared_units} {
    lappend unit_cells($unit) [list $area [um [$box xCenter]] [um [$box yCenter]]]
  }
}
set lanes [lsort -integer $lanes]

# ---------------------------------------------------------------- columns
# A cell across a column boundary is split by its width.
set column_x0    [$core xMin]
set column_width [expr {double([$core dx]) / $column_count}]

foreach unit [concat [lmap lane $lanes {string cat lane $lane}] $shared_units other] {
  foreach item {count added unit_area moment_x moment_y} {
    set ${item}($unit) 0
  }
  for {set column 0} {$column < $column_count} {incr column} {
    set column_area($unit,$column) 0.0
  }
}

foreach cell $cells {
  lassign $cell unit added_cell cell_area x0 x1 y0 y1
  incr count($unit)
  incr added($unit) $added_cell
  set unit_area($unit) [expr {$unit_area($unit) + $cell_area}]
  set moment_x($unit) [expr {$moment_x($unit) + $cell_area * ($x0 + $x1) / 2.0}]
  set moment_y($unit) [expr {$moment_y($unit) + $cell_area * ($y0 + $y1) / 2.0}]
  for {set column 0} {$column < $column_count} {incr column} {
    set left    [expr {$column_x0 + $column * $column_width}]
    set overlap [expr {min($x1, $left + $column_width) - max($x0, $left)}]
    if {$overlap > 0} {
      set column_area($unit,$column) [expr {$column_area($unit,$column) + $cell_area * $overlap / ($x1 - $x0)}]
    }
  }
}

# ---------------------------------------------------------------- report
set failures 0
set lines {}
lappend lines "column share check of $database"
lappend lines "attribution: lane cells by name, added cells with the one unit that their loads reach through added cells, else shared"
lappend lines "left out: SRAMs, $left_count(fill) fill, $left_count(decap) decap and $left_count(antenna) antenna cells"
lappend lines [format "spare cells: %d, %.1f um2, counted with no lane" $spare_count $spare_area]
lappend lines [format "core x %.2f to %.2f um, %d columns of %.2f um, least share %.1f %%" \
  [expr {[$core xMin] / double($units)}] [expr {[$core xMax] / double($units)}] $column_count \
  [expr {$column_width / $units}] [expr {100 * $column_share_least}]]
lappend lines ""

if {[llength $unparsed]} {
  incr failures
  lappend lines "FAIL  [llength $unparsed] cells of no known unit or family: [join [lrange $unparsed 0 9] {, }]"
}
if {[llength $unplaced]} {
  incr failures
  lappend lines "FAIL  [llength $unplaced] cells not placed: [join [lrange $unplaced 0 9] {, }]"
}
if {[llength $lanes] == 0} {
  incr failures
  lappend lines "FAIL  no lane cells"
}

set header [format "%-5s %7s %7s %12s %12s %8s  %-6s" lane cells added "area um2" "in column" share result]
for {set column 0} {$column < $column_count} {incr column} {
  append header [format " %12s" "column $column"]
}
lappend lines $header
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set unit lane$lane
  if {![info exists unit_area($unit)] || $unit_area($unit) == 0} {
    incr failures
    lappend lines [format "%-5d %7d %7s %12s %12s %8s  %-6s" $lane 0 - - - - FAIL]
    continue
  }
  set own   [expr {$lane < $column_count ? $column_area($unit,$lane) : 0.0}]
  set share [expr {$own / $unit_area($unit)}]
  set ok    [expr {$share >= $column_share_least}]
  if {!$ok} {
    incr failures
  }
  set line [format "%-5d %7d %7d %12.1f %12.1f %7.2f%%  %-6s" $lane $count($unit) $added($unit) \
    $unit_area($unit) $own [expr {100 * $share}] [expr {$ok ? "pass" : "FAIL"}]]
  for {set column 0} {$column < $column_count} {incr column} {
    append line [format " %12.1f" $column_area($unit,$column)]
  }
  lappend lines $line
}
foreach lane $lanes {
  if {$lane >= $lane_count} {
    incr failures
    lappend lines "FAIL  lane $lane beyond the $lane_count lanes of the settings"
  }
}

# ---------------------------------------------------------------- shared zones
# Each shared unit's synthesized cells against the zone that the placement
# gives it (flow/regions.tcl); its added cells only move the centroid.
set zone_units {input u_dispatch output u_merge registers {u_regs u_axi} reference u_reference}
set zones [shared_zones]
lappend lines ""
lappend lines [format "%-12s %7s %7s %12s %14s %14s %-10s %8s  %-6s" unit cells added "area um2" \
  "centroid x um" "centroid y um" zone "in zone" result]
foreach unit [concat $shared_units other] {
  set label [expr {$unit eq "other" ? "other shared" : $unit}]
  if {$unit_area($unit) == 0} {
    if {$unit ne "other"} {
      incr failures
    }
    lappend lines [format "%-12s %7d %7d %12s %14s %14s %-10s %8s  %-6s" $label 0 0 - - - - - \
      [expr {$unit eq "other" ? "" : "FAIL"}]]
    continue
  }
  set zone_name -
  set share_text -
  set result ""
  dict for {zone members} $zone_units {
    if {$unit in $members} {
      set zone_name $zone
    }
  }
  if {$zone_name ne "-"} {
    set inside 0.0
    set total  0.0
    foreach cell $unit_cells($unit) {
      lassign $cell area x y
      set total [expr {$total + $area}]
      foreach box [lindex [dict get $zones $zone_name] 1] {
        if {[box_contains $box $x $y]} {
          set inside [expr {$inside + $area}]
          break
        }
      }
    }
    set share      [expr {$inside / $total}]
    set share_text [format "%.2f%%" [expr {100 * $share}]]
    set result     [expr {$share >= $column_share_least ? "pass" : "FAIL"}]
    if {$result eq "FAIL"} {
      incr failures
    }
  }
  lappend lines [format "%-12s %7d %7d %12.1f %14.2f %14.2f %-10s %8s  %-6s" $label $count($unit) $added($unit) \
    $unit_area($unit) [expr {$moment_x($unit) / $unit_area($unit) / $units}] \
    [expr {$moment_y($unit) / $unit_area($unit) / $units}] $zone_name $share_text $result]
}

# ---------------------------------------------------------------- verdict
lappend lines ""
lappend lines [expr {$failures ? "column share check FAILED ($failures)" : "column share check passed"}]
file mkdir [file dirname $report]
set file [open $report w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
if {$failures} {
  exit 1
}
