# ============================================================================
# spare_common.tcl : spare cluster zones, distance map and cell layout
# ============================================================================

# ---------------------------------------------------------------- units
# The spare check runs without the flow's setup, so it gets its own unit
# conversions here.
proc spare_um {units} {
  return [expr {double($units) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc spare_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ---------------------------------------------------------------- zones
proc spare_sram_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# Zones {name x0 y0 x1 y1}: the pin channels of each lane (channel_LANE_N,
# from the south), the strips beside the stacks (strip_N, west to east) and
# the open area south of the stacks.
proc spare_zones {} {
  global pin_channel
  set core [[ord::get_db_block] getCoreArea]

  # SRAM columns by x extent
  set columns {}
  foreach box [lsort -integer -index 0 [spare_sram_boxes]] {
    set index 0
    foreach column $columns {
      lassign [lindex $column 0] x0 - x1
      if {[lindex $box 0] < $x1 && [lindex $box 2] > $x0} {
        break
      }
      incr index
    }
    if {$index < [llength $columns]} {
      lset columns $index [concat [lindex $columns $index] [list $box]]
    } else {
      lappend columns [list $box]
    }
  }

  # Stacks {x0 x1 bottom top channels}
  # Facing SRAMs more than half a pin channel apart bound a channel. A stack
  # reaches down to the lower SRAM of its lowest channel, so the reference
  # SRAM under lane 1 is no part of it.
  set least_gap [spare_dbu [expr {$pin_channel / 2}]]
  set stacks {}
  foreach column $columns {
    set column [lsort -integer -decreasing -index 3 $column]
    set channels {}
    set bottom   ""
    foreach upper [lrange $column 0 end-1] lower [lrange $column 1 end] {
      if {[lindex $upper 1] - [lindex $lower 3] >= $least_gap} {
        set channels [linsert $channels 0 [list [lindex $lower 3] [lindex $upper 1]]]
        set bottom [lindex $lower 1]
      }
    }
    if {$bottom ne ""} {
      set x0 [tcl::mathfunc::min {*}[lmap box $column {lindex $box 0}]]
      set x1 [tcl::mathfunc::max {*}[lmap box $column {lindex $box 2}]]
      lappend stacks [list $x0 $x1 $bottom [lindex $column 0 3] $channels]
    }
  }
  if {![llength $stacks]} {
    error "spares: no SRAM stack with a pin channel"
  }

  # Pin channels
  set zones {}
  set lane  0
  foreach stack $stacks {
    set index 0
    foreach channel [lindex $stack 4] {
      lassign $channel y0 y1
      lappend zones [list channel_${lane}_$index [lindex $stack 0] $y0 [lindex $stack 1] $y1]
      incr index
    }
    incr lane
  }

  # Strips
  set south [tcl::mathfunc::min {*}[lmap stack $stacks {lindex $stack 2}]]
  set edges [list [$core xMin]]
  foreach stack $stacks {
    lappend edges {*}[lrange $stack 0 1]
  }
  lappend edges [$core xMax]
  set strip 0
  foreach {x0 x1} $edges {
    if {$x1 > $x0} {
      lappend zones [list strip_$strip $x0 $south $x1 [$core yMax]]
      incr strip
    }
  }

  # South area
  lappend zones [list south [$core xMin] [$core yMin] [$core xMax] $south]
  return $zones
}

proc spare_zone_of {x y zones} {
  foreach zone $zones {
    lassign $zone name x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return $name
    }
  }
  return outside
}

# Least cluster count of a zone
proc spare_zone_least {zone} {
  global spare_channel_least spare_channel_pitch spare_strip_pitch spare_south_pitch
  lassign $zone name x0 y0 x1 y1
  set width  [spare_um [expr {$x1 - $x0}]]
  set height [spare_um [expr {$y1 - $y0}]]
  switch -glob $name {
    channel_* {
      return [expr {max($spare_channel_least, int(ceil($width / $spare_channel_pitch)))}]
    }
    strip_* {
      return [expr {max(1, int(ceil($height / $spare_strip_pitch)))}]
    }
    default {
      set columns [expr {max(1, round($width / $spare_south_pitch))}]
      set rows    [expr {max(1, round($height / $spare_south_pitch))}]
      return [expr {$rows * $columns + $rows / 2}]
    }
  }
}

# ---------------------------------------------------------------- distance map
# Path length from every node of a grid over the core to the nearest
# cluster, over eight neighbours and around the SRAMs. Forward and backward
# sweeps repeat until nothing changes. The map is kept between calls, so
# clusters can be added one at a time.
namespace eval spare_map {
  variable columns 0
  variable rows    0
  variable step    0
  variable x0      0
  variable y0      0
  variable free    {}
  variable site    {}
  variable dist    {}
  variable far     1e18
}

proc spare_map_init {step_um} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set step  [spare_dbu $step_um]
  set x0    [$core xMin]
  set y0    [$core yMin]
  set columns [expr {([$core dx] + $step - 1) / $step + 1}]
  set rows    [expr {([$core dy] + $step - 1) / $step + 1}]
  set count   [expr {$columns * $rows}]

  # Nodes inside an SRAM
  set free [lrepeat $count 1]
  foreach box [spare_sram_boxes] {
    lassign $box bx0 by0 bx1 by1
    set i0 [expr {max(0, int(ceil(double($bx0 - $x0) / $step)))}]
    set i1 [expr {min($columns - 1, int(floor(double($bx1 - $x0) / $step)))}]
    set j0 [expr {max(0, int(ceil(double($by0 - $y0) / $step)))}]
    set j1 [expr {min($rows - 1, int(floor(double($by1 - $y0) / $step)))}]
    for {set j $j0} {$j <= $j1} {incr j} {
      for {set i $i0} {$i <= $i1} {incr i} {
        lset free [expr {$j * $columns + $i}] 0
      }
    }
  }

  # Free nodes on a row
  set site [lrepeat $count 0]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set i0 [expr {max(0, int(ceil(double([$box xMin] - $x0) / $step)))}]
    set i1 [expr {min($columns - 1, int(floor(double([$box xMax] - $x0) / $step)))}]
    set j0 [expr {max(0, int(ceil(double([$box yMin] - $y0) / $step)))}]
    set j1 [expr {min($rows - 1, int(ceil(double([$box yMax] - $y0) / $step)) - 1)}]
    for {set j $j0} {$j <= $j1} {incr j} {
      for {set i $i0} {$i <= $i1} {incr i} {
        set node [expr {$j * $columns + $i}]
        if {[lindex $free $node]} {
          lset site $node 1
        }
      }
    }
  }

  set spare_map::step    $step
  set spare_map::x0      $x0
  set spare_map::y0      $y0
  set spare_map::columns $columns
  set spare_map::rows    $rows
  set spare_map::free    $free
  set spare_map::site    $site
  set spare_map::dist    [lrepeat $count $spare_map::far]
}

# Adds sources {x y}. The four nodes around a source start at their straight
# distance from it.
proc spare_map_add {points} {
  upvar #0 spare_map::dist dist spare_map::free free
  set step     $spare_map::step
  set columns  $spare_map::columns
  set rows     $spare_map::rows
  set last     [expr {$columns - 1}]
  set diagonal [expr {sqrt(2.0) * $step}]

  # Sources
  foreach point $points {
    lassign $point x y
    set fi [expr {double($x - $spare_map::x0) / $step}]
    set fj [expr {double($y - $spare_map::y0) / $step}]
    foreach i [list [expr {int(floor($fi))}] [expr {int(floor($fi)) + 1}]] {
      foreach j [list [expr {int(floor($fj))}] [expr {int(floor($fj)) + 1}]] {
        if {$i < 0 || $j < 0 || $i >= $columns || $j >= $rows} {
          continue
        }
        set node [expr {$j * $columns + $i}]
        set d [expr {hypot($i - $fi, $j - $fj) * $step}]
        if {[lindex $free $node] && $d < [lindex $dist $node]} {
          lset dist $node $d
        }
      }
    }
  }

  # Sweeps
  # The forward sweep takes each node from its west neighbour and the row
  # below, the backward sweep from its east neighbour and the row above.
  for {set round 0} {$round < 200} {incr round} {
    set changed 0
    foreach direction {1 -1} {
      set j_first [expr {$direction > 0 ? 0 : $rows - 1}]
      set i_first [expr {$direction > 0 ? 0 : $last}]
      for {set j $j_first} {$j >= 0 && $j < $rows} {incr j $direction} {
        set base       [expr {$j * $columns}]
        set has_behind [expr {$j - $direction >= 0 && $j - $direction < $rows}]
        for {set i $i_first} {$i >= 0 && $i <= $last} {incr i $direction} {
          set node [expr {$base + $i}]
          if {![lindex $free $node]} {
            continue
          }
          set d    [lindex $dist $node]
          set best $d
          if {$i - $direction >= 0 && $i - $direction <= $last} {
            set c [expr {[lindex $dist [expr {$node - $direction}]] + $step}]
            if {$c < $best} {set best $c}
          }
          if {$has_behind} {
            set behind [expr {$node - $direction * $columns}]
            set c [expr {[lindex $dist $behind] + $step}]
            if {$c < $best} {set best $c}
            if {$i > 0} {
              set c [expr {[lindex $dist [expr {$behind - 1}]] + $diagonal}]
              if {$c < $best} {set best $c}
            }
            if {$i < $last} {
              set c [expr {[lindex $dist [expr {$behind + 1}]] + $diagonal}]
              if {$c < $best} {set best $c}
            }
          }
          if {$best < $d} {
            lset dist $node $best
            incr changed
          }
        }
      }
    }
    if {!$changed} {
      return
    }
  }
  error "spares: distance map not settled after $round sweeps"
}

# Worst row site {distance x y} in database units, and the count of sites
proc spare_map_worst {} {
  set worst      -1
  set worst_node -1
  set sites      0
  set node       0
  foreach d $spare_map::dist on_row $spare_map::site {
    if {$on_row} {
      incr sites
      if {$d > $worst} {
        set worst      $d
        set worst_node $node
      }
    }
    incr node
  }
  set x [expr {$spare_map::x0 + ($worst_node % $spare_map::columns) * $spare_map::step}]
  set y [expr {$spare_map::y0 + ($worst_node / $spare_map::columns) * $spare_map::step}]
  return [list $worst $x $y $sites]
}

# ---------------------------------------------------------------- cell pins
# Kind of a cell on a clock or reset path: buffer, inverter, mux or other
proc spare_path_kind {master} {
  regsub {^[a-z0-9]+_} [$master getName] {} name
  switch -regexp -- $name {
    {^(buf|clkbuf|dlygate|dlyb)} {return buffer}
    {^(inv|clkinv)}              {return inverter}
    {^mux2_}                     {return mux}
  }
  return other
}

proc spare_signal_pins {master direction} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq $direction} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

# Inputs tied low: all but the flop's clock and reset
proc spare_tied_pins {master} {
  global spare_flop_pins
  return [lmap pin [spare_signal_pins $master INPUT] {
    if {$pin in $spare_flop_pins} continue
    set pin
  }]
}

# ---------------------------------------------------------------- cluster layout
# Cells {name master row offset} of one cluster, with the offset in database
# units from its west edge, the tie count and the cluster width. Each cell
# goes to the row with the least width so far, widest first. A padded cell
# stands in the middle of its row, so its free sites face other spare cells
# and no cell from outside the cluster can come next to it.
proc spare_layout {} {
  global spare_cells spare_tie_cell spare_tie_fanout spare_cluster_rows padding_sites padding_pin_count
  set db   [ord::get_db]
  set site [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]

  # Tie count
  set inputs 0
  foreach {master_name count} $spare_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    incr inputs [expr {$count * [llength [spare_tied_pins $master]]}]
  }
  set ties [expr {($inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]

  # Cells {name master width padded}
  set cells {}
  foreach {master_name count} [concat $spare_cells [list $spare_tie_cell $ties]] {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    regsub {^[a-z0-9]+_} $master_name {} kind
    regsub {_[0-9]+$} $kind {} kind
    set padded [expr {[llength [master_pins $master]] >= $padding_pin_count}]
    set width  [expr {[$master getWidth] + $padded * 2 * $padding_sites * $site}]
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [list ${kind}_$index $master $width $padded]
    }
  }

  # Rows
  set widths [lrepeat $spare_cluster_rows 0]
  set rows   [lrepeat $spare_cluster_rows {}]
  foreach cell [lsort -integer -decreasing -index 2 $cells] {
    set row [lsearch -exact $widths [tcl::mathfunc::min {*}$widths]]
    lset widths $row [expr {[lindex $widths $row] + [lindex $cell 2]}]
    lset rows $row [concat [lindex $rows $row] [list $cell]]
  }

  # Offsets
  set layout {}
  set row    0
  foreach members $rows {
    set plain  [lsearch -all -inline -exact -index 3 $members 0]
    set padded [lsearch -all -inline -exact -index 3 $members 1]
    set half   [expr {[llength $plain] / 2}]
    set x      0
    foreach cell [concat [lrange $plain 0 $half-1] $padded [lrange $plain $half end]] {
      lassign $cell name master width
      lappend layout [list $name $master $row [expr {$x + ($width - [$master getWidth]) / 2}]]
      incr x $width
    }
    incr row
  }
  return [list $layout $ties [tcl::mathfunc::max {*}$widths]]
}

# ---------------------------------------------------------------- unit nets
# Nets that a unit drives outside itself
proc spare_unit_outputs {unit} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "$unit.*" [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![string match "$unit.*" [[$load getInst] getName]]} {
          lappend nets $net
          break
        }
      }
    }
  }
  return $nets
}

# Indices of the count points nearest the centre of a unit's cells, and
# that centre
proc spare_nearest {unit points count} {
  set cells 0
  set sum_x 0
  set sum_y 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "$unit.*" [$inst getName]]} {
      set box [$inst getBBox]
      incr sum_x [$box xCenter]
      incr sum_y [$box yCenter]
      incr cells
    }
  }
  if {!$cells} {
    error "spares: no cells of $unit"
  }
  set x0 [expr {$sum_x / $cells}]
  set y0 [expr {$sum_y / $cells}]
  set order {}
  set index 0
  foreach point $points {
    lassign $point x y
    lappend order [list $index [expr {hypot($x - $x0, $y - $y0)}]]
    incr index
  }
  set nearest [lrange [lsort -real -index 1 $order] 0 [expr {$count - 1}]]
  return [list [lmap item $nearest {lindex $item 0}] $x0 $y0]
}
