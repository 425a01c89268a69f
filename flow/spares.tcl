# ============================================================================
# spares.tcl : spare cell clusters for metal-only changes
# ============================================================================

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

# SRAMs are grouped in columns by their x extent. Facing SRAMs more than half
# a pin channel apart bound a channel, and a stack reaches down to the lower
# SRAM of its lowest channel, so the reference SRAM under lane 1 is no part
# of it. Each stack is {x0 x1 bottom top channels}, west to east.
proc spare_stacks {} {
  global pin_channel
  set columns {}
  foreach box [lsort -integer -index 0 [spare_sram_boxes]] {
    set placed 0
    for {set index 0} {$index < [llength $columns]} {incr index} {
      set column [lindex $columns $index]
      lassign [lindex $column 0] x0 - x1
      if {[lindex $box 0] < $x1 && [lindex $box 2] > $x0} {
        lset columns $index [concat $column [list $box]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend columns [list $box]
    }
  }

  set least_gap [spare_dbu [expr {$pin_channel / 2}]]
  set stacks {}
  foreach column $columns {
    set column [lsort -integer -decreasing -index 3 $column]
    set x0 [tcl::mathfunc::min {*}[lmap box $column {lindex $box 0}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $column {lindex $box 2}]]
    set channels {}
    set bottom ""
    for {set index 1} {$index < [llength $column]} {incr index} {
      set upper [lindex $column [expr {$index - 1}]]
      set lower [lindex $column $index]
      if {[lindex $upper 1] - [lindex $lower 3] >= $least_gap} {
        set channels [linsert $channels 0 [list [lindex $lower 3] [lindex $upper 1]]]
        set bottom [lindex $lower 1]
      }
    }
    if {$bottom ne ""} {
      lappend stacks [list $x0 $x1 $bottom [lindex $column 0 3] $channels]
    }
  }
  return $stacks
}

# Zones {name x0 y0 x1 y1}: the pin channels of each lane (numbered from the
# south), the strips beside the stacks (west to east) and the open area
# south of the stacks.
proc spare_zones {} {
  set core   [[ord::get_db_block] getCoreArea]
  set stacks [spare_stacks]
  if {![llength $stacks]} {
    error "spares: no SRAM stack with a pin channel"
  }
  set zones {}
  set lane 0
  foreach stack $stacks {
    lassign $stack x0 x1 bottom top channels
    set index 0
    foreach channel $channels {
      lassign $channel y0 y1
      lappend zones [list channel_${lane}_$index $x0 $y0 $x1 $y1]
      incr index
    }
    incr lane
  }

  set south [tcl::mathfunc::min {*}[lmap stack $stacks {lindex $stack 2}]]
  set edges [list [$core xMin]]
  foreach stack $stacks {
    lappend edges [lindex $stack 0] [lindex $stack 1]
  }
  lappend edges [$core xMax]
  set strip 0
  foreach {x0 x1} $edges {
    if {$x1 > $x0} {
      lappend zones [list strip_$strip $x0 $south $x1 [$core yMax]]
      incr strip
    }
  }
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

# Least cluster count of a zone: the pitches of the settings.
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

# ---------------------------------------------------------------- targets
# Channels and strips get their clusters evenly along their length. The
# south area gets a grid whose odd rows are offset by half a column and hold
# one cluster more, at the core edges, so no site lies at the corner of a
# square of four clusters. Its outer rows stand 0.4 of a row pitch from the
# edges, closer than the middle of a row, because a site at the edge has
# only one row of clusters to reach.
proc spare_targets {zones} {
  global spare_channel_least spare_channel_pitch spare_strip_pitch spare_south_pitch
  set targets {}
  foreach zone $zones {
    lassign $zone name x0 y0 x1 y1
    set count [spare_zone_least $zone]
    switch -glob $name {
      channel_* {
        for {set index 0} {$index < $count} {incr index} {
          lappend targets [list $name [expr {$x0 + ($x1 - $x0) * ($index + 0.5) / $count}] [expr {($y0 + $y1) / 2.0}]]
        }
      }
      strip_* {
        for {set index 0} {$index < $count} {incr index} {
          lappend targets [list $name [expr {($x0 + $x1) / 2.0}] [expr {$y0 + ($y1 - $y0) * ($index + 0.5) / $count}]]
        }
      }
      default {
        set columns [expr {max(1, round(($x1 - $x0) / double([spare_dbu $spare_south_pitch])))}]
        set rows    [expr {max(1, round(($y1 - $y0) / double([spare_dbu $spare_south_pitch])))}]
        set dx [expr {($x1 - $x0) / double($columns)}]
        set margin [expr {0.4 * ($y1 - $y0) / $rows}]
        set dy [expr {$rows > 1 ? ($y1 - $y0 - 2 * $margin) / ($rows - 1) : 0}]
        for {set row 0} {$row < $rows} {incr row} {
          set y [expr {$rows > 1 ? $y0 + $margin + $row * $dy : ($y0 + $y1) / 2.0}]
          if {$row % 2} {
            for {set column 0} {$column <= $columns} {incr column} {
              lappend targets [list $name [expr {$x0 + $column * $dx}] $y]
            }
          } else {
            for {set column 0} {$column < $columns} {incr column} {
              lappend targets [list $name [expr {$x0 + ($column + 0.5) * $dx}] $y]
            }
          }
        }
      }
    }
  }
  return [lmap target $targets {list [lindex $target 0] [expr {round([lindex $target 1])}] [expr {round([lindex $target 2])}]}]
}

# ---------------------------------------------------------------- distance map
# Path length from every node of a grid over the core to the nearest source,
# with eight neighbours and no node inside an SRAM. Forward and backward
# sweeps repeat until nothing changes, which gives the shortest paths around
# the stacks. The map is kept between calls, so sources can be added.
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
  set spare_map::step    $step
  set spare_map::x0      [$core xMin]
  set spare_map::y0      [$core yMin]
  set columns [expr {([$core dx] + $step - 1) / $step + 1}]
  set rows    [expr {([$core dy] + $step - 1) / $step + 1}]
  set spare_map::columns $columns
  set spare_map::rows    $rows
  set count [expr {$columns * $rows}]
  set free [lrepeat $count 1]
  set site [lrepeat $count 0]
  set x0 [$core xMin]
  set y0 [$core yMin]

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

  # a node is a site when it lies on a row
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
  set spare_map::free $free
  set spare_map::site $site
  set spare_map::dist [lrepeat $count $spare_map::far]
}

# Sources are points {x y}; the four nodes around each start at their
# straight distance from it.
proc spare_map_add {points} {
  upvar #0 spare_map::dist dist spare_map::free free
  set step    $spare_map::step
  set columns $spare_map::columns
  set rows    $spare_map::rows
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
  spare_map_sweep
}

proc spare_map_sweep {} {
  upvar #0 spare_map::dist dist spare_map::free free
  set step     $spare_map::step
  set diagonal [expr {sqrt(2.0) * $step}]
  set columns  $spare_map::columns
  set rows     $spare_map::rows
  set last     [expr {$columns - 1}]
  for {set round 0} {$round < 200} {incr round} {
    set changed 0
    # forward: from the west and from the row below
    for {set j 0} {$j < $rows} {incr j} {
      set base [expr {$j * $columns}]
      for {set i 0} {$i < $columns} {incr i} {
        set node [expr {$base + $i}]
        if {![lindex $free $node]} {
          continue
        }
        set d [lindex $dist $node]
        set best $d
        if {$i > 0} {
          set c [expr {[lindex $dist [expr {$node - 1}]] + $step}]
          if {$c < $best} {set best $c}
        }
        if {$j > 0} {
          set below [expr {$node - $columns}]
          set c [expr {[lindex $dist $below] + $step}]
          if {$c < $best} {set best $c}
          if {$i > 0} {
            set c [expr {[lindex $dist [expr {$below - 1}]] + $diagonal}]
            if {$c < $best} {set best $c}
          }
          if {$i < $last} {
            set c [expr {[lindex $dist [expr {$below + 1}]] + $diagonal}]
            if {$c < $best} {set best $c}
          }
        }
        if {$best < $d} {
          lset dist $node $best
          incr changed
        }
      }
    }
    # backward: from the east and from the row above
    for {set j [expr {$rows - 1}]} {$j >= 0} {incr j -1} {
      set base [expr {$j * $columns}]
      for {set i $last} {$i >= 0} {incr i -1} {
        set node [expr {$base + $i}]
        if {![lindex $free $node]} {
          continue
        }
        set d [lindex $dist $node]
        set best $d
        if {$i < $last} {
          set c [expr {[lindex $dist [expr {$node + 1}]] + $step}]
          if {$c < $best} {set best $c}
        }
        if {$j < $rows - 1} {
          set above [expr {$node + $columns}]
          set c [expr {[lindex $dist $above] + $step}]
          if {$c < $best} {set best $c}
          if {$i > 0} {
            set c [expr {[lindex $dist [expr {$above - 1}]] + $diagonal}]
            if {$c < $best} {set best $c}
          }
          if {$i < $last} {
            set c [expr {[lindex $dist [expr {$above + 1}]] + $diagonal}]
            if {$c < $best} {set best $c}
          }
        }
        if {$best < $d} {
          lset dist $node $best
          incr changed
        }
      }
    }
    if {!$changed} {
      return $round
    }
  }
  error "spares: distance map not settled after $round sweeps"
}

# Worst site {distance x y} in database units, and the count of sites.
proc spare_map_worst {} {
  set worst -1
  set worst_node -1
  set sites 0
  set node 0
  foreach d $spare_map::dist on_row $spare_map::site {
    if {$on_row} {
      incr sites
      if {$d > $worst} {
        set worst $d
        set worst_node $node
      }
    }
    incr node
  }
  set x [expr {$spare_map::x0 + ($worst_node % $spare_map::columns) * $spare_map::step}]
  set y [expr {$spare_map::y0 + ($worst_node / $spare_map::columns) * $spare_map::step}]
  return [list $worst $x $y $sites]
}

# ---------------------------------------------------------------- cell kinds
# Kind of a master on a clock or reset path: buffer, inverter, mux or other.
proc spare_path_kind {master} {
  set name [$master getName]
  regsub {^[a-z0-9]+_} $name {} name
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
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq $direction} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

# Inputs that a spare cell ties low: all but the flop's clock and reset.
proc spare_tied_pins {master} {
  global spare_flop_pins
  set pins {}
  foreach pin [spare_signal_pins $master INPUT] {
    if {$pin ni $spare_flop_pins} {
      lappend pins $pin
    }
  }
  return $pins
}

# Cell name within a cluster: the master without library prefix and drive.
proc spare_kind {master_name} {
  regsub {^[a-z0-9]+_} $master_name {} kind
  regsub {_[0-9]+$} $kind {} kind
  return $kind
}

proc spare_is_padded {master} {
  global padding_pin_count
  return [expr {[llength [master_pins $master]] >= $padding_pin_count}]
}

# ---------------------------------------------------------------- cluster layout
# Cells {name master row offset} of one cluster, offsets in database units
# from its west edge, and the ties' count. Cells go to the row with the
# least width so far, widest first. A padded cell stands in the middle of
# its row with its free sites on each side, so no cell from outside the
# cluster can come next to it.
proc spare_layout {} {
  global spare_cells spare_tie_cell spare_tie_fanout spare_cluster_rows padding_sites
  set db   [ord::get_db]
  set site [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]

  set cells  {}
  set inputs 0
  foreach {master_name count} $spare_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [list [spare_kind $master_name]_$index $master]
      incr inputs [llength [spare_tied_pins $master]]
    }
  }
  set tie [$db findMaster $spare_tie_cell]
  if {$tie eq "NULL"} {
    error "spares: no master $spare_tie_cell"
  }
  set ties [expr {($inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]
  for {set index 0} {$index < $ties} {incr index} {
    lappend cells [list [spare_kind $spare_tie_cell]_$index $tie]
  }

  set sized {}
  foreach cell $cells {
    set master [lindex $cell 1]
    set width [$master getWidth]
    if {[spare_is_padded $master]} {
      incr width [expr {2 * $padding_sites * $site}]
    }
    lappend sized [list {*}$cell $width]
  }
  set widths [lrepeat $spare_cluster_rows 0]
  set rows   [lrepeat $spare_cluster_rows {}]
  foreach cell [lsort -integer -decreasing -index 2 $sized] {
    set row [lsearch -exact $widths [tcl::mathfunc::min {*}$widths]]
    lset widths $row [expr {[lindex $widths $row] + [lindex $cell 2]}]
    lset rows $row [concat [lindex $rows $row] [list $cell]]
  }

  set layout {}
  for {set row 0} {$row < $spare_cluster_rows} {incr row} {
    set plain  {}
    set padded {}
    foreach cell [lindex $rows $row] {
      if {[spare_is_padded [lindex $cell 1]]} {
        lappend padded $cell
      } else {
        lappend plain $cell
      }
    }
    set half  [expr {[llength $plain] / 2}]
    set order [concat [lrange $plain 0 [expr {$half - 1}]] $padded [lrange $plain $half end]]
    set x 0
    foreach cell $order {
      lassign $cell name master width
      set pad [expr {$width - [$master getWidth]}]
      lappend layout [list $name $master $row [expr {$x + $pad / 2}]]
      incr x $width
    }
  }
  return [list $layout $ties [tcl::mathfunc::max {*}$widths]]
}

# ---------------------------------------------------------------- legal sites
# Free spans {x0 x1 orient} of every row height: the rows less hard
# blockages and fixed cells.
proc spare_row_spans {} {
  set block [ord::get_db_block]
  set spans [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  set taken {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
      set box [$blockage getBBox]
      lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst isFixed]} {
      set box [$inst getBBox]
      lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach box $taken {
    set spans [spare_take $spans {*}$box]
  }

  # A cell may lie wholly inside a placement region or wholly outside it,
  # never across its edge, since the detailed placer takes a region as a
  # fence. Spans are cut at the regions' sides, and rows across their top
  # or bottom lose the region's width.
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      dict for {y list} $spans {
        if {$y + $height <= $y0 || $y >= $y1} {
          continue
        }
        if {$y < $y0 || $y + $height > $y1} {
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
  return $spans
}

# Spans less the box x0 y0 x1 y1.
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

# Lower left corner {x y} of the free, site-aligned place nearest the target
# for a block of the given width over that many rows, or {} if none.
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

# ---------------------------------------------------------------- reset nets
# Nets that a unit drives outside itself.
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

# ---------------------------------------------------------------- bridge clusters
# Indices of the count points nearest the centre of a unit's cells, and
# that centre.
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

# ---------------------------------------------------------------- insertion
proc spare_centre {cluster width height} {
  lassign $cluster zone x y
  return [list [expr {$x + $width / 2}] [expr {$y + $height / 2}]]
}

proc insert_spares {} {
  global spare_cluster_rows spare_distance spare_map_step spare_extra_limit
  global spare_bridge_unit spare_bridge_clusters spare_core_reset spare_bridge_reset
  global clock_port axi_clock_port reset_pin build_dir
  set block  [ord::get_db_block]
  set site   [[[lindex [$block getRows] 0] getSite] getHeight]
  set height [expr {$spare_cluster_rows * $site}]
  lassign [spare_layout] layout ties width

  # planned clusters
  set zones    [spare_zones]
  set spans    [spare_row_spans]
  set clusters {}
  foreach target [spare_targets $zones] {
    lassign $target zone x y
    set corner [spare_find_site $spans $x $y $width $spare_cluster_rows]
    if {![llength $corner]} {
      error "spares: no free rows for a cluster near [spare_um $x] [spare_um $y] um"
    }
    lassign $corner x y
    set spans [spare_take $spans $x $y [expr {$x + $width}] [expr {$y + $height}]]
    lappend clusters [list $zone $x $y]
  }

  # A site still too far from every cluster gets one of its own, until none
  # is left or the limit of extra clusters is reached.
  spare_map_init $spare_map_step
  spare_map_add [lmap cluster $clusters {spare_centre $cluster $width $height}]
  set extra 0
  while 1 {
    lassign [spare_map_worst] worst worst_x worst_y sites
    if {$worst <= [spare_dbu $spare_distance] || $extra >= $spare_extra_limit} {
      break
    }
    set corner [spare_find_site $spans $worst_x $worst_y $width $spare_cluster_rows]
    if {![llength $corner]} {
      break
    }
    lassign $corner x y
    set spans [spare_take $spans $x $y [expr {$x + $width}] [expr {$y + $height}]]
    set cluster [list extra $x $y]
    lappend clusters $cluster
    spare_map_add [list [spare_centre $cluster $width $height]]
    incr extra
  }
  set clusters [lmap cluster $clusters {
    lassign [spare_centre $cluster $width $height] x y
    lreplace $cluster 0 0 [spare_zone_of $x $y $zones]
  }]

  # bridge clusters
  set points [lmap cluster $clusters {spare_centre $cluster $width $height}]
  lassign [spare_nearest $spare_bridge_unit $points $spare_bridge_clusters] bridge bridge_x bridge_y

  # cells and ties
  set core_clock   [[$block findBTerm $clock_port] getNet]
  set bridge_clock [[$block findBTerm $axi_clock_port] getNet]
  set core_reset   [spare_reset_net $spare_core_reset]
  set bridge_reset [spare_reset_net $spare_bridge_reset]
  set orients [dict create]
  foreach row [$block getRows] {
    dict set orients [lindex [$row getOrigin] 1] [$row getOrient]
  }
  set ::spare_reset_flops {}
  set kept      {}
  set tie_nets  {}
  set cells     0
  set area      0.0
  set report    {}
  set by_zone   [dict create]
  set layout [lsort -integer -index 3 [lsort -integer -index 2 $layout]]
  set index 0
  foreach cluster $clusters {
    lassign $cluster zone x0 y0
    set prefix spare_c$index
    set is_bridge [expr {$index in $bridge}]
    set insts  {}
    set tie_insts {}
    foreach cell $layout {
      lassign $cell name master row offset
      set inst [odb::dbInst_create $block $master ${prefix}_$name]
      set y [expr {$y0 + $row * $site}]
      $inst setOrient [dict get $orients $y]
      $inst setLocation [expr {$x0 + $offset}] $y
      $inst setPlacementStatus FIRM
      if {[spare_signal_pins $master INPUT] eq ""} {
        lappend tie_insts $inst
      } else {
        lappend insts $inst
      }
      if {[$inst findITerm CLK] eq "NULL"} {
        lappend kept ${prefix}_$name
      }
      incr cells
      set area [expr {$area + [spare_um [$master getWidth]] * [spare_um [$master getHeight]]}]
    }

    set nets {}
    foreach inst $tie_insts {
      regsub {^.*_} [$inst getName] {} number
      set net [odb::dbNet_create $block ${prefix}_tie_$number]
      [signal_iterm $inst 1] connect $net
      lappend nets $net
      lappend tie_nets [$net getName]
    }
    set pins {}
    foreach inst $insts {
      foreach pin [spare_tied_pins [$inst getMaster]] {
        lappend pins [$inst findITerm $pin]
      }
    }
    set number 0
    foreach iterm $pins {
      $iterm connect [lindex $nets [expr {$number * [llength $nets] / [llength $pins]}]]
      incr number
    }
    foreach inst $insts {
      set clock_pin [$inst findITerm CLK]
      if {$clock_pin ne "NULL"} {
        $clock_pin connect [expr {$is_bridge ? $bridge_clock : $core_clock}]
        lappend ::spare_reset_flops [list $inst [expr {$is_bridge ? $bridge_reset : $core_reset}]]
      }
    }

    set domain [expr {$is_bridge ? $axi_clock_port : $clock_port}]
    dict incr by_zone [regsub {_[0-9_]+$} $zone {}]
    lappend report [format "%-10s %-12s %-5s %9.2f %9.2f" $prefix $zone $domain [spare_um $x0] [spare_um $y0]]
    incr index
  }
  set_dont_touch [get_cells $kept]
  set_dont_touch [get_nets $tie_nets]

  # summary and report
  set placed 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set placed [expr {$placed + [spare_um [$master getWidth]] * [spare_um [$master getHeight]]}]
    }
  }
  set zone_text [join [lmap {zone count} $by_zone {list $zone $count}] {, }]
  set summary [format "spares: %d clusters (%s), %d added for the bound, %d cells, %.0f um2 (%.2f %% of cell area)" \
    [llength $clusters] $zone_text $extra $cells $area [expr {100 * $area / $placed}]]
  set nets [format "spares: flops on %s and %s, bridge flops on %s and %s" \
    $clock_port [$core_reset getName] $axi_clock_port [$bridge_reset getName]]
  set bound [format "spares: farthest site %.1f um from a cluster at %.1f %.1f um (bound %.0f um, %d sites)" \
    [spare_um $worst] [spare_um $worst_x] [spare_um $worst_y] $spare_distance $sites]
  puts $summary
  puts $nets
  puts $bound
  file mkdir $build_dir/place
  set file [open $build_dir/place/spares.rpt w]
  puts $file $summary
  puts $file $nets
  puts $file $bound
  puts $file [format "cluster size %.2f x %.2f um, %d tie cells each, bridge clusters near %.1f %.1f um" \
    [spare_um $width] [spare_um $height] $ties [spare_um $bridge_x] [spare_um $bridge_y]]
  puts $file ""
  puts $file [format "%-10s %-12s %-5s %9s %9s" cluster zone clock "x um" "y um"]
  puts $file [join $report \n]
  close $file
}

# ---------------------------------------------------------------- reset pins
# A spare flop's reset pin joins the nearest leaf of its domain's reset tree
# that has room under the fanout limit. Joined at the root before the tree
# is built, the flops of channels and strips, which few other reset pins
# share, ended up on long branches of their own and led the recovery
# checks.
proc spare_reset_leaves {root} {
  global reset_pin reset_tree_fanout
  set leaves {}
  set seen   [dict create]
  set queue  [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    set resets 0
    set loads  0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq $reset_pin} {
        incr resets
      } elseif {[spare_path_kind [$inst getMaster]] eq "buffer"} {
        set output [signal_iterm $inst 1]
        if {$output ne "" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
    if {$resets && $loads < $reset_tree_fanout} {
      set driver [net_driver $net]
      if {$driver ne ""} {
        set box [$driver getBBox]
        lappend leaves [list $net [$box xCenter] [$box yCenter] $loads]
      }
    }
  }
  return $leaves
}

proc join_spare_resets {} {
  global reset_pin reset_tree_fanout
  set leaves [dict create]
  set joined 0
  set rooted 0
  foreach entry $::spare_reset_flops {
    lassign $entry inst root
    set key [$root getId]
    if {![dict exists $leaves $key]} {
      dict set leaves $key [spare_reset_leaves $root]
    }
    set box  [$inst getBBox]
    set best -1
    set far  0
    set index 0
    foreach leaf [dict get $leaves $key] {
      lassign $leaf net x y loads
      set distance [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]
      if {$loads < $reset_tree_fanout && ($best < 0 || $distance < $far)} {
        set best  $index
        set far   $distance
      }
      incr index
    }
    # A reset with too few pins for a tree of its own (the register side)
    # takes the flop at its root, and repair buffers it like its other loads.
    if {$best < 0} {
      [$inst findITerm $reset_pin] connect $root
      incr rooted
      continue
    }
    set leaf [lindex [dict get $leaves $key] $best]
    [$inst findITerm $reset_pin] connect [lindex $leaf 0]
    lset leaf 3 [expr {[lindex $leaf 3] + 1}]
    dict set leaves $key [lreplace [dict get $leaves $key] $best $best $leaf]
    incr joined
  }
  puts "spares: $joined spare flops joined the nearest reset leaf, $rooted the root of a reset without a tree"
}
