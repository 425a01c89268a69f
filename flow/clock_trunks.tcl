# ============================================================================
# clock_trunks.tcl : trunk layers, pin stacks and spacing in routing
# ============================================================================

# ---------------------------------------------------------------- trunk nets
# The nets that the clock tree stage gave the trunk rule.
proc trunk_nets {} {
  global cts_trunk_rule
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq $cts_trunk_rule} {
      lappend nets $net
    }
  }
  return $nets
}

proc net_names {nets} {
  return [lmap net $nets {$net getName}]
}

# ---------------------------------------------------------------- layers
# The clock layer range of set_routing_layers binds only the global route,
# and the router still runs trunks on Metal2 and Metal3 for a gcell or so
# around each pin. A per-net range holds the detailed route to it as well.
# It is kept in the database, so later stages inherit it.
proc limit_trunk_layers {} {
  global clock_layers
  set nets [trunk_nets]
  set_net_routing -layers $clock_layers [get_nets [net_names $nets]]
  puts "trunks: [llength $nets] nets held to $clock_layers"
}

# ---------------------------------------------------------------- pin stacks
# A stack from Metal1 to Metal4 at every pin of a trunk net, so that the
# trunk leaves each pin straight up. The first via is the one whose Metal1
# fits the pin shape; the _s vias carry landings of the minimum area.
set trunk_pin_vias   {Via1_XY_s Via1_YY_s}
set trunk_stack_vias {Via2_YX_s Via3_XY_s}

proc via_layer_box {via layer_name} {
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getName] eq $layer_name} {
      return [list [expr {[$box xMax] - [$box xMin]}] [expr {[$box yMax] - [$box yMin]}]]
    }
  }
  return {0 0}
}

# Centre of the largest Metal1 shape of the pin that holds a first via,
# with that via, or nothing.
proc stack_spot {iterm} {
  global trunk_pin_vias
  set tech [[ord::get_db] getTech]
  set grid [$tech getManufacturingGrid]
  set best {}
  set best_area -1
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    if {[$layer getName] ne "Metal1"} {
      continue
    }
    set width  [expr {[$rect xMax] - [$rect xMin]}]
    set height [expr {[$rect yMax] - [$rect yMin]}]
    foreach name $trunk_pin_vias {
      set via [$tech findVia $name]
      lassign [via_layer_box $via Metal1] via_width via_height
      if {$width >= $via_width + 2 * $grid && $height >= $via_height + 2 * $grid \
          && $width * $height > $best_area} {
        set best_area [expr {$width * $height}]
        set x [expr {([$rect xMin] + [$rect xMax]) / 2 / $grid * $grid}]
        set y [expr {([$rect yMin] + [$rect yMax]) / 2 / $grid * $grid}]
        set best [list $x $y $via]
        break
      }
    }
  }
  return $best
}

# Replaces the net's wire by the stacks alone; returns the pins left bare.
proc stack_net {net} {
  global trunk_stack_vias
  set tech   [[ord::get_db] getTech]
  set metal1 [$tech findLayer Metal1]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set bare 0
  foreach iterm [$net getITerms] {
    set spot [stack_spot $iterm]
    if {$spot eq ""} {
      incr bare
      continue
    }
    lassign $spot x y first_via
    $encoder newPath $metal1 ROUTED
    $encoder addPoint $x $y
    $encoder addTechVia $first_via
    foreach name $trunk_stack_vias {
      $encoder addTechVia [$tech findVia $name]
    }
  }
  $encoder end
  return $bare
}

proc add_trunk_stacks {} {
  set nets [trunk_nets]
  set pins 0
  set bare 0
  foreach net $nets {
    incr pins [llength [$net getITerms]]
    incr bare [stack_net $net]
  }
  puts "trunks: stacks on [expr {$pins - $bare}] of $pins pins"
}

# ---------------------------------------------------------------- spacing
# The router keeps the trunk rule's double spacing from wires, but only the
# layer's own spacing from the grid's via stacks and from macros. Their
# shapes on the clock layers are grown by one spacing into routing
# obstructions for the detailed route, and removed after it. Long supply
# wires (the SRAM straps) are left out, as the router spaces trunks from
# them.
set trunk_obstructions {}
set trunk_supply_piece 5.0

proc grown {box margin} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

proc inside {box window} {
  lassign $box x0 y0 x1 y1
  lassign $window wx0 wy0 wx1 wy1
  return [expr {$x0 >= $wx0 && $y0 >= $wy0 && $x1 <= $wx1 && $y1 <= $wy1}]
}

# Via metal and short wires of the supplies on the given layers, as
# {layer x0 y0 x1 y1}.
proc supply_pieces {layers} {
  global trunk_supply_piece
  set longest [dbu $trunk_supply_piece]
  set shapes {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          if {[$box getTechLayer] in $layers && max([$box getDX], [$box getDY]) <= $longest} {
            lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
          continue
        }
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] x y
        foreach metal [$via getBoxes] {
          if {[$metal getTechLayer] in $layers} {
            lappend shapes [list [$metal getTechLayer] [expr {$x + [$metal xMin]}] [expr {$y + [$metal yMin]}] \
              [expr {$x + [$metal xMax]}] [expr {$y + [$metal yMax]}]]
          }
        }
      }
    }
  }
  return $shapes
}

proc keep_trunk_spacing {} {
  global clock_layers trunk_obstructions
  set block  [ord::get_db_block]
  set tech   [[ord::get_db] getTech]
  set layers [lmap name [split $clock_layers -] {$tech findLayer $name}]
  set areas  [dict create]

  # Grid via stacks
  foreach shape [supply_pieces $layers] {
    set layer [lindex $shape 0]
    dict set areas [list $layer {*}[grown [lrange $shape 1 4] [$layer getSpacing]]] 1
  }

  # Macros, on the clock layers that they use
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set used {}
    foreach box [$master getObstructions] {
      lappend used [$box getTechLayer]
    }
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend used [$box getTechLayer]
        }
      }
    }
    set bbox [$inst getBBox]
    foreach layer $layers {
      if {$layer in $used} {
        set box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
        dict set areas [list $layer {*}[grown $box [$layer getSpacing]]] 1
      }
    }
  }

  foreach area [dict keys $areas] {
    lassign $area layer x0 y0 x1 y1
    lappend trunk_obstructions [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
  }
  puts "trunks: [llength $trunk_obstructions] spacing obstructions"
}

proc remove_trunk_spacing {} {
  global trunk_obstructions
  foreach obstruction $trunk_obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  puts "trunks: [llength $trunk_obstructions] spacing obstructions removed"
  set trunk_obstructions {}
}

# ---------------------------------------------------------------- repair
# The router may still move a stack aside and drop to Metal3 beside a pin,
# and where it cannot keep the trunk rule it writes the wire as taper,
# which has only the layer's own spacing. Either is allowed within the pin
# access reach of the product rule (1.0 um from a pin of the net). A net
# with either beyond it is routed again from its stacks, ahead of other
# nets. Once the count stops falling, the wires of other nets within a
# margin of the faulty pieces are taken up as well. Other trunks there are
# routed again after them: the router has no list of nets to route, so they
# are held back as special nets for the first route. Such a round is taken
# back unless it gains, and the next one widens the margin by 2 um.
set trunk_access_reach 1.0
set trunk_clear_margin 2.0

# Trunk nets with wire off the rule beyond pin access, each with the
# pieces at fault.
proc misrouted_trunks {} {
  global trunk_access_reach clock_layers
  set tech   [[ord::get_db] getTech]
  set lowest [[$tech findLayer [lindex [split $clock_layers -] 0]] getRoutingLevel]
  set reach  [dbu $trunk_access_reach]
  set paths  [odb::dbWirePathItr]
  set path   [odb::dbWirePath]
  set item   [odb::dbWirePathShape]
  set misrouted [dict create]
  foreach net [trunk_nets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set windows {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
      set box [$term getBBox]
      lappend windows [grown [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $reach]
    }
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      set taper [expr {[$path cget -rule] eq "NULL"}]
      while {[$paths getNextShape $item]} {
        set shape [$item cget -shape]
        # A via down to Metal3 puts trunk metal there as well, which the rule
        # check counts.
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          if {[[$via getBottomLayer] getRoutingLevel] >= $lowest} {
            continue
          }
        } elseif {!$taper && [[$item cget -layer] getRoutingLevel] >= $lowest} {
          continue
        }
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        set covered 0
        foreach window $windows {
          if {[inside $box $window]} {
            set covered 1
            break
          }
        }
        if {!$covered} {
          dict lappend misrouted $net $box
        }
      }
    }
  }
  return $misrouted
}

proc touches {box window} {
  lassign $box x0 y0 x1 y1
  lassign $window wx0 wy0 wx1 wy1
  return [expr {$x0 < $wx1 && $x1 > $wx0 && $y0 < $wy1 && $y1 > $wy0}]
}

# Nets with a wire shape in one of the windows.
proc nets_in_windows {windows} {
  set paths [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set item  [odb::dbWirePathShape]
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} {
      continue
    }
    set rect [$wire getBBox]
    set bbox [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    set near {}
    foreach window $windows {
      if {[touches $bbox $window]} {
        lappend near $window
      }
    }
    if {[llength $near] == 0} {
      continue
    }
    set hit 0
    $paths begin $wire
    while {!$hit && [$paths getNextPath $path]} {
      while {[$paths getNextShape $item]} {
        set shape [$item cget -shape]
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        foreach window $near {
          if {[touches $box $window]} {
            set hit 1
          }
        }
      }
    }
    if {$hit} {
      lappend found $net
    }
  }
  return $found
}

proc repair_trunks {route_args} {
  global trunk_clear_margin
  set misrouted [misrouted_trunks]
  set widened 0
  for {set round 1} {$round <= 6 && [dict size $misrouted] > 0} {incr round} {
    set nets  [dict keys $misrouted]
    set later {}
    puts "trunks: [llength $nets] nets off the rule beyond pin access [net_names $nets]"

    # Wider rounds take up other wires, and are taken back unless they gain
    if {$widened} {
      begin_trial
      set margin  [dbu [expr {$widened * $trunk_clear_margin}]]
      set windows {}
      dict for {net boxes} $misrouted {
        foreach box $boxes {
          lappend windows [grown $box $margin]
        }
      }
      set trunks  [trunk_nets]
      set cleared 0
      foreach net [nets_in_windows $windows] {
        if {$net ni $trunks} {
          odb::dbWire_destroy [$net getWire]
          incr cleared
        } elseif {$net ni $nets} {
          odb::dbWire_destroy [$net getWire]
          $net setSpecial
          lappend later $net
        }
      }
      puts "trunks: $cleared other wires taken up, [llength $later] trunk nets routed after"
    }

    foreach net $nets {
      stack_net $net
    }
    detailed_route {*}$route_args -first_nets [net_names $nets]
    if {[llength $later]} {
      foreach net $later {
        $net clearSpecial
        stack_net $net
      }
      detailed_route {*}$route_args -first_nets [net_names $later]
    }

    set after [misrouted_trunks]
    if {[dict size $after] < [dict size $misrouted]} {
      if {$widened} {
        end_trial -keep
      }
      set misrouted $after
    } elseif {$widened} {
      end_trial -undo
      puts "trunks: no gain, taken back"
      incr widened
    } else {
      set misrouted $after
      set widened 1
    }
  }
  puts "trunks: [dict size $misrouted] nets off the rule beyond pin access left [net_names [dict keys $misrouted]]"

  # A round taken back leaves its own report: check the kept routes again
  if {$round > 1} {
    detailed_route {*}$route_args -check_only
  }
  return [dict size $misrouted]
}
