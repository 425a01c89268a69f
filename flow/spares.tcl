# ============================================================================
# spares.tcl : spare cell clusters for metal-only changes
# ============================================================================

source $flow_dir/spare_common.tcl

set block [ord::get_db_block]

# ---------------------------------------------------------------- zones
set zones [spare_zones]

# ---------------------------------------------------------------- cluster size
lassign [spare_layout] layout ties width
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set height     [expr {$spare_cluster_rows * $row_height}]

# ---------------------------------------------------------------- free rows
# Row spans are a dict from row y to free spans {x0 x1 orient}.

# Spans less the box x0 y0 x1 y1
proc spare_take {spans x0 y0 x1 y1} {
  set height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
  dict for {y list} $spans {
    if {$y + $height <= $y0 || $y >= $y1} {
      continue
    }
    set kept {}
    foreach span $list {
      lassign $span a b orient
      if {$b <= $x0 || $a >= $x1} {
        lappend kept $span
        continue
      }
      if {$a < $x0} {
        lappend kept [list $a $x0 $orient]
      }
      if {$b > $x1} {
        lappend kept [list $x1 $b $orient]
      }
    }
    dict set spans $y $kept
  }
  return $spans
}

set spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

# Hard blockages and fixed cells
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    set box [$blockage getBBox]
    set spans [spare_take $spans [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isFixed]} {
    set box [$inst getBBox]
    set spans [spare_take $spans [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Region edges
# The detailed placer takes a region as a fence, so a cluster must lie
# wholly inside a region or wholly outside it. Spans are cut at the
# regions' sides, and rows across a region's top or bottom lose its width.
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    dict for {y list} $spans {
      if {$y + $row_height <= $y0 || $y >= $y1} {
        continue
      }
      if {$y < $y0 || $y + $row_height > $y1} {
        set spans [spare_take $spans $x0 $y $x1 [expr {$y + 1}]]
        continue
      }
      set pieces {}
      foreach span [dict get $spans $y] {
        lassign $span a b orient
        foreach cut [list $x0 $x1] {
          if {$cut > $a && $cut < $b} {
            lappend pieces [list $a $cut $orient]
            set a $cut
          }
        }
        lappend pieces [list $a $b $orient]
      }
      dict set spans $y $pieces
    }
  }
}

# ---------------------------------------------------------------- cluster targets
# Channels and strips get their clusters evenly along their length. The
# south grid offsets its odd rows by half a column and gives them one
# cluster more, at the core edges, so that no site lies at the corner of
# a square of four clusters. Its outer rows stand 0.4 of a row pitch from
# the edges, closer than mid-pitch, because a site at an edge has only one
# row of clusters to reach.
set targets {}
foreach zone $zones {
  lassign $zone name x0 y0 x1 y1
  switch -glob $name {
    channel_* {
      set count [spare_zone_least $zone]
      for {set index 0} {$index < $count} {incr index} {
        lappend targets [list [expr {round($x0 + ($x1 - $x0) * ($index + 0.5) / $count)}] [expr {round(($y0 + $y1) / 2.0)}]]
      }
    }
    strip_* {
      set count [spare_zone_least $zone]
      for {set index 0} {$index < $count} {incr index} {
        lappend targets [list [expr {round(($x0 + $x1) / 2.0)}] [expr {round($y0 + ($y1 - $y0) * ($index + 0.5) / $count)}]]
      }
    }
    default {
      set columns [expr {max(1, round(($x1 - $x0) / double([dbu $spare_south_pitch])))}]
      set rows    [expr {max(1, round(($y1 - $y0) / double([dbu $spare_south_pitch])))}]
      set dx      [expr {($x1 - $x0) / double($columns)}]
      set margin  [expr {0.4 * ($y1 - $y0) / $rows}]
      set dy      [expr {$rows > 1 ? ($y1 - $y0 - 2 * $margin) / ($rows - 1) : 0}]
      for {set row 0} {$row < $rows} {incr row} {
        set y [expr {round($rows > 1 ? $y0 + $margin + $row * $dy : ($y0 + $y1) / 2.0)}]
        if {$row % 2} {
          for {set column 0} {$column <= $columns} {incr column} {
            lappend targets [list [expr {round($x0 + $column * $dx)}] $y]
          }
        } else {
          for {set column 0} {$column < $columns} {incr column} {
            lappend targets [list [expr {round($x0 + ($column + 0.5) * $dx)}] $y]
          }
        }
      }
    }
  }
}

# ---------------------------------------------------------------- cluster sites
# Lower left corner {x y} of the free, site-aligned place nearest the target
# for a block of the given width over that many rows, or {} if none
proc spare_find_site {spans x y width rows} {
  set row0   [lindex [[ord::get_db_block] getRows] 0]
  set site   [[$row0 getSite] getWidth]
  set height [[$row0 getSite] getHeight]
  set origin [lindex [$row0 getOrigin] 0]
  set best   {}
  set cost   1e18
  foreach base [lsort -integer [dict keys $spans]] {
    set centre_y [expr {$base + $rows * $height / 2.0}]
    if {abs($centre_y - $y) >= $cost} {
      continue
    }

    # Spans free on every row of the block
    set free [lmap span [dict get $spans $base] {lrange $span 0 1}]
    for {set row 1} {$row < $rows && [llength $free]} {incr row} {
      set level [expr {$base + $row * $height}]
      if {![dict exists $spans $level]} {
        set free {}
        break
      }
      set next {}
      foreach pair $free {
        lassign $pair a b
        foreach span [dict get $spans $level] {
          lassign $span c d
          if {max($a, $c) < min($b, $d)} {
            lappend next [list [expr {max($a, $c)}] [expr {min($b, $d)}]]
          }
        }
      }
      set free $next
    }

    # Nearest site in each
    foreach pair $free {
      lassign $pair a b
      set low  [expr {$origin + (($a - $origin + $site - 1) / $site) * $site}]
      set high [expr {$origin + (($b - $width - $origin) / $site) * $site}]
      if {$high < $low} {
        continue
      }
      set left [expr {$origin + round(($x - $width / 2.0 - $origin) / $site) * $site}]
      set left [expr {min(max($left, $low), $high)}]
      set distance [expr {hypot($left + $width / 2.0 - $x, $centre_y - $y)}]
      if {$distance < $cost} {
        set cost $distance
        set best [list $left $base]
      }
    }
  }
  return $best
}

set clusters {}
set centres  {}
foreach target $targets {
  lassign $target x y
  set corner [spare_find_site $spans $x $y $width $spare_cluster_rows]
  if {![llength $corner]} {
    error "spares: no free rows for a cluster near [um $x] [um $y] um"
  }
  lassign $corner x y
  set spans [spare_take $spans $x $y [expr {$x + $width}] [expr {$y + $height}]]
  lappend clusters $corner
  lappend centres [list [expr {$x + $width / 2}] [expr {$y + $height / 2}]]
}

# Extra clusters for the bound
# A row site still beyond the bound from every cluster gets a cluster of
# its own, until none is left or the extra limit is reached.
spare_map_init $spare_map_step
spare_map_add $centres
set extra 0
while 1 {
  lassign [spare_map_worst] worst worst_x worst_y sites
  if {$worst <= [dbu $spare_distance] || $extra >= $spare_extra_limit} {
    break
  }
  set corner [spare_find_site $spans $worst_x $worst_y $width $spare_cluster_rows]
  if {![llength $corner]} {
    break
  }
  lassign $corner x y
  set spans  [spare_take $spans $x $y [expr {$x + $width}] [expr {$y + $height}]]
  set centre [list [expr {$x + $width / 2}] [expr {$y + $height / 2}]]
  lappend clusters $corner
  lappend centres $centre
  spare_map_add [list $centre]
  incr extra
}

# Bridge clusters
lassign [spare_nearest $spare_bridge_unit $centres $spare_bridge_clusters] bridge bridge_x bridge_y

# ---------------------------------------------------------------- cell roles
# Cells are made west to east and tie nets in the order of their cells.
set layout    [lsort -integer -index 3 [lsort -integer -index 2 $layout]]
set tie_cells {}
set tied_pins {}
set flops     {}
foreach cell $layout {
  lassign $cell name master
  if {[spare_signal_pins $master INPUT] eq ""} {
    lappend tie_cells $name
    continue
  }
  foreach pin [spare_tied_pins $master] {
    lappend tied_pins [list $name $pin]
  }
  if {[$master findMTerm CLK] ne "NULL"} {
    lappend flops $name
  }
}

# Clock and reset nets
# The reset net that a synchronizer feeds: of the nets reached from its
# output through buffers, inverters and the test mux, the one of even
# polarity with the most reset pins.
proc spare_reset_net {unit} {
  global reset_pin
  set best  ""
  set most  0
  set seen  [dict create]
  set queue [lmap net [spare_unit_outputs $unit] {list $net 0 0}]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inversions depth
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1

    set count 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq $reset_pin} {
        incr count
      }
    }
    if {$inversions % 2 == 0 && $count > $most} {
      set best $net
      set most $count
    }
    if {$depth >= 8} {
      continue
    }

    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set kind [spare_path_kind [$inst getMaster]]
      if {$kind eq "other" || ($kind eq "mux" && [[$iterm getMTerm] getName] eq "S")} {
        continue
      }
      set output [signal_iterm $inst 1]
      if {$output ne "" && [$output getNet] ne "NULL"} {
        lappend queue [list [$output getNet] [expr {$inversions + ($kind eq "inverter")}] [expr {$depth + 1}]]
      }
    }
  }
  if {$best eq ""} {
    error "spares: no reset net found after $unit"
  }
  return $best
}

set core_clock   [[$block findBTerm $clock_port] getNet]
set bridge_clock [[$block findBTerm $axi_clock_port] getNet]
set core_reset   [spare_reset_net $spare_core_reset]
set bridge_reset [spare_reset_net $spare_bridge_reset]

# Row orientations
set orients [dict create]
foreach row [$block getRows] {
  dict set orients [lindex [$row getOrigin] 1] [$row getOrient]
}

# ---------------------------------------------------------------- clusters
# Reset pins join the reset trees once those are built, so each flop is
# kept with its reset net until then.
set spare_reset_flops {}
set kept              {}
set tie_nets          {}
set cells             0
set area              0.0
set cluster_lines     {}
set by_zone           [dict create]
set index             0
foreach corner $clusters centre $centres {
  lassign $corner x0 y0
  set prefix    spare_c$index
  set zone      [spare_zone_of {*}$centre $zones]
  set is_bridge [expr {$index in $bridge}]

  # Cells
  set insts [dict create]
  foreach cell $layout {
    lassign $cell name master row offset
    set inst [odb::dbInst_create $block $master ${prefix}_$name]
    set y [expr {$y0 + $row * $row_height}]
    $inst setOrient [dict get $orients $y]
    $inst setLocation [expr {$x0 + $offset}] $y
    $inst setPlacementStatus FIRM
    dict set insts $name $inst
    if {[$inst findITerm CLK] eq "NULL"} {
      lappend kept ${prefix}_$name
    }
    incr cells
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }

  # Tie-low nets
  set nets {}
  foreach name $tie_cells {
    regsub {^.*_} $name {} number
    set net [odb::dbNet_create $block ${prefix}_tie_$number]
    [signal_iterm [dict get $insts $name] 1] connect $net
    lappend nets $net
    lappend tie_nets [$net getName]
  }
  set number 0
  foreach pin $tied_pins {
    lassign $pin name pin_name
    set net [lindex $nets [expr {$number * [llength $nets] / [llength $tied_pins]}]]
    [[dict get $insts $name] findITerm $pin_name] connect $net
    incr number
  }

  # Flop clocks
  foreach name $flops {
    set inst [dict get $insts $name]
    [$inst findITerm CLK] connect [expr {$is_bridge ? $bridge_clock : $core_clock}]
    lappend spare_reset_flops [list $inst [expr {$is_bridge ? $bridge_reset : $core_reset}]]
  }

  set domain [expr {$is_bridge ? $axi_clock_port : $clock_port}]
  dict incr by_zone [regsub {_[0-9_]+$} $zone {}]
  lappend cluster_lines [format "%-10s %-12s %-5s %9.2f %9.2f" $prefix $zone $domain [um $x0] [um $y0]]
  incr index
}

# ---------------------------------------------------------------- dont touch
set_dont_touch [get_cells $kept]
set_dont_touch [get_nets $tie_nets]

# ---------------------------------------------------------------- report
set placed 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set placed [expr {$placed + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set zone_text [join [lmap {zone count} $by_zone {list $zone $count}] {, }]
set summary [format "spares: %d clusters (%s), %d added for the bound, %d cells, %.0f um2 (%.2f %% of cell area)" \
  [llength $clusters] $zone_text $extra $cells $area [expr {100 * $area / $placed}]]
set domains [format "spares: flops on %s and %s, bridge flops on %s and %s" \
  $clock_port [$core_reset getName] $axi_clock_port [$bridge_reset getName]]
set bound [format "spares: farthest site %.1f um from a cluster at %.1f %.1f um (bound %.0f um, %d sites)" \
  [um $worst] [um $worst_x] [um $worst_y] $spare_distance $sites]
puts $summary
puts $domains
puts $bound

file mkdir $build_dir/place
set file [open $build_dir/place/spares.rpt w]
puts $file $summary
puts $file $domains
puts $file $bound
puts $file [format "cluster size %.2f x %.2f um, %d tie cells each, bridge clusters near %.1f %.1f um" \
  [um $width] [um $height] $ties [um $bridge_x] [um $bridge_y]]
puts $file ""
puts $file [format "%-10s %-12s %-5s %9s %9s" cluster zone clock "x um" "y um"]
puts $file [join $cluster_lines \n]
close $file
