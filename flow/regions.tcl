# ============================================================================
# regions.tcl : lane columns and shared zones for global placement
# ============================================================================

# The regions hold each lane's logic in its column and each shared unit in
# its zone while the global placer spreads the cells. The detailed placer
# treats every region as a fence, so the regions leave a band at each column
# boundary free, and they are removed once the placement stage has
# legalized its cells. Cells added later (tree, repair and hold buffers) then
# find a legal site anywhere.

# ---------------------------------------------------------------- boxes
# A box is {x0 y0 x1 y1} in um.
proc box_subtract {boxes hole} {
  lassign $hole hx0 hy0 hx1 hy1
  set result {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$hx0 >= $x1 || $hx1 <= $x0 || $hy0 >= $y1 || $hy1 <= $y0} {
      lappend result $box
      continue
    }
    set cx0 [expr {max($x0, $hx0)}]
    set cx1 [expr {min($x1, $hx1)}]
    if {$hy0 > $y0} {
      lappend result [list $x0 $y0 $x1 $hy0]
    }
    if {$hy1 < $y1} {
      lappend result [list $x0 $hy1 $x1 $y1]
    }
    set cy0 [expr {max($y0, $hy0)}]
    set cy1 [expr {min($y1, $hy1)}]
    if {$cx0 > $x0} {
      lappend result [list $x0 $cy0 $cx0 $cy1]
    }
    if {$cx1 < $x1} {
      lappend result [list $cx1 $cy0 $x1 $cy1]
    }
  }
  return $result
}

proc box_contains {box x y} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}]
}

proc core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  return [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
}

# Extent of the ports whose names match a pattern: {x0 y0 x1 y1}.
proc port_extent {pattern} {
  set xs {}
  set ys {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    set box [$bterm getBBox]
    lappend xs [um [$box xMin]] [um [$box xMax]]
    lappend ys [um [$box yMin]] [um [$box yMax]]
  }
  if {![llength $xs]} {
    error "regions: no port matches $pattern"
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc sram_boxes {} {
  set boxes [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      dict set boxes [$inst getName] [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
  return $boxes
}

# ---------------------------------------------------------------- columns
# Lane k owns x from k W/3 to (k+1) W/3 of the core.
proc lane_columns {} {
  global lane_count
  lassign [core_box] x0 y0 x1 y1
  set width [expr {($x1 - $x0) / $lane_count}]
  set columns {}
  for {set lane 0} {$lane < $lane_count} {incr lane} {
    lappend columns [list [expr {$x0 + $lane * $width}] $y0 [expr {$x0 + ($lane + 1) * $width}] $y1]
  }
  return $columns
}

# ---------------------------------------------------------------- shared zones
# Each zone sits where its unit's pins or memory are: the input slice and
# dispatch by the input pins (south-west), the merge and output slice by
# the output pins (south-east), the register block and bridge along the west
# edge by the AXI pins, and the reference read logic under the reference
# SRAM's pin edge.
proc shared_zones {} {
  global zone_input_margin zone_input_height zone_output_margin zone_output_height
  global zone_register_width zone_register_south zone_reference_depth macro_halo_y
  lassign [core_box] core_x0 core_y0 core_x1 core_y1

  set input [port_extent in_*]
  set input_box [list $core_x0 $core_y0 \
    [expr {[lindex $input 2] + $zone_input_margin}] [expr {$core_y0 + $zone_input_height}]]

  set output [port_extent out_*]
  set output_box [list [expr {[lindex $output 0] - $zone_output_margin}] $core_y0 \
    $core_x1 [expr {$core_y0 + $zone_output_height}]]

  set register_box [list $core_x0 [expr {$core_y0 + $zone_register_south}] \
    [expr {$core_x0 + $zone_register_width}] $core_y1]

  set reference {}
  dict for {name box} [sram_boxes] {
    if {[string match u_reference* $name]} {
      set reference $box
    }
  }
  if {![llength $reference]} {
    error "regions: no reference SRAM"
  }
  lassign $reference ref_x0 ref_y0 ref_x1 ref_y1
  set reference_box [list $ref_x0 [expr {$ref_y0 - $zone_reference_depth}] $ref_x1 [expr {$ref_y0 - $macro_halo_y}]]

  return [dict create \
    input     [list {u_dispatch.*} [list $input_box]] \
    output    [list {u_merge.*} [list $output_box]] \
    registers [list {u_regs.* u_axi.*} [list $register_box]] \
    reference [list {u_reference.*} [list $reference_box]]]
}

# ---------------------------------------------------------------- lane regions
# A lane's region is its column less a band at each boundary with another
# column and less every shared zone.
proc lane_region_boxes {lane} {
  global lane_count column_band
  set column [lindex [lane_columns] $lane]
  lassign $column x0 y0 x1 y1
  if {$lane > 0} {
    set x0 [expr {$x0 + $column_band}]
  }
  if {$lane < $lane_count - 1} {
    set x1 [expr {$x1 - $column_band}]
  }
  set boxes [list [list $x0 $y0 $x1 $y1]]
  dict for {zone entry} [shared_zones] {
    foreach hole [lindex $entry 1] {
      set boxes [box_subtract $boxes $hole]
    }
  }
  return $boxes
}

# ---------------------------------------------------------------- creation
proc make_region {name boxes} {
  set block  [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  }
  set group [odb::dbGroup_create $region $name]
  return $group
}

# The lane of a synthesized cell, or an empty string for shared logic.
proc cell_lane {name} {
  if {[regexp {^g_lane\\?\[([0-9]+)\\?\]\.} $name -> lane]} {
    return $lane
  }
  return ""
}

# Regions for the lanes and the shared units, each cell joined by its name.
proc create_placement_regions {} {
  global lane_count
  set block  [ord::get_db_block]
  set groups [dict create]
  for {set lane 0} {$lane < $lane_count} {incr lane} {
    dict set groups "lane_$lane" [list [list "lane $lane"] [lane_region_boxes $lane]]
  }
  dict for {zone entry} [shared_zones] {
    dict set groups "zone_$zone" $entry
  }

  set made [dict create]
  dict for {name entry} $groups {
    lassign $entry patterns boxes
    dict set made $name [list [make_region $name $boxes] $patterns]
  }
  set counts [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
      continue
    }
    set cell [$inst getName]
    set lane [cell_lane $cell]
    dict for {name entry} $made {
      lassign $entry group patterns
      foreach pattern $patterns {
        if {$pattern eq "lane $lane" || ($lane eq "" && [string match $pattern $cell])} {
          $group addInst $inst
          dict incr counts $name
          break
        }
      }
    }
  }
  dict for {name entry} $groups {
    set area 0.0
    foreach box [lindex $entry 1] {
      lassign $box x0 y0 x1 y1
      set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
    }
    puts [format "regions: %-16s %6d cells in %2d boxes, %8.0f um2" $name \
      [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}] [llength [lindex $entry 1]] $area]
    if {![dict exists $counts $name]} {
      error "regions: no cell joins $name"
    }
  }
}

# Cells that joined no group (buffers and spares added after the first
# global placement) join the region that their centre lies in, so that the
# fence keeps them where they were put.
proc join_regions {} {
  set block  [ord::get_db_block]
  set joined 0
  set boxes  {}
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
      lappend boxes [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
    foreach entry $boxes {
      lassign $entry group x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  puts "regions: $joined added cells joined the region they lie in"
}

proc remove_placement_regions {} {
  set block [ord::get_db_block]
  foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }
  puts "regions: removed"
}
