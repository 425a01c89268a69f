# ============================================================================
# views_lef_check.tcl : abstract against pin order and reserved tracks
# ============================================================================

set script_dir [file dirname [file normalize [info script]]]
set flow_dir   [file normalize $script_dir/../flow]

set lef_file   $::env(VIEWS_LEF)
set order_file $::env(PIN_ORDER_FILE)
set report     $::env(VIEWS_REPORT)

# ---------------------------------------------------------------- rules
# The product's rule: every fourth Metal5 track from the block's origin, at
# the 0.42 um pitch, stays free across the block. A shape keeps off a
# reserved track when a minimum-width wire on the track would stand at least
# the minimum spacing from it.
set track_layer     Metal5
set track_pitch     0.42
set track_period    4
set blocked_layers  {Metal1 Metal2 Metal3 Metal4 Metal5}
set supply_layer    TopMetal1
set chip_layers     {TopVia2 TopMetal2}
set supply_nets     {VDD VSS}
set tolerance       0.001
set shown           20

proc stop_check {message} {
  global report
  puts stderr "views_lef_check: FAIL, $message"
  catch {
    set channel [open $report w]
    puts $channel "views_lef_check: FAIL, $message"
    close $channel
  }
  exit 2
}

# ---------------------------------------------------------------- read
# The settings also name files under FLOW_HOME, which this check does not
# read.
if {![info exists ::env(FLOW_HOME)]} {
  set ::env(FLOW_HOME) ""
}
if {[catch {source $flow_dir/settings.tcl} message]} {
  stop_check "cannot read $flow_dir/settings.tcl: $message"
}
foreach file [list $tech_lef $lef_file $order_file] {
  if {![file readable $file]} {
    stop_check "missing input $file"
  }
}
read_lef $tech_lef
if {[catch {read_lef $lef_file} message]} {
  stop_check "cannot read $lef_file: $message"
}
set db     [ord::get_db]
set tech   [$db getTech]
set master [$db findMaster $design_name]
if {$master eq "NULL"} {
  stop_check "$lef_file has no macro $design_name"
}
set units  [$tech getDbUnitsPerMicron]
set width  [$master getWidth]
set height [$master getHeight]

proc um {value} {
  global units
  return [format "%.3f" [expr {double($value) / $units}]]
}

proc box_text {box} {
  return "([um [$box xMin]] [um [$box yMin]]) ([um [$box xMax]] [um [$box yMax]])"
}

set faults {}
proc fault {text} {
  global faults
  lappend faults $text
}

# ---------------------------------------------------------------- pin order
set channel [open $order_file]
set listed [dict create]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {[llength $line] != 6} {
    stop_check "$order_file has a line that is not 'edge index port layer x y': $line"
  }
  lassign $line edge index name layer x y
  dict set listed $name [list $edge $index $layer $x $y]
}
close $channel

# ---------------------------------------------------------------- ports
# Each signal port has one shape on its listed layer, touching its listed
# edge, centred where the pin order puts it, and in the listed place along
# the edge.
set placed [dict create]
set supply_shapes [dict create]
set supply_count  [dict create]
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supply_shapes $name $boxes
    continue
  }
  if {![dict exists $listed $name]} {
    fault "$name: port of the abstract but not in the pin order"
    continue
  }
  if {[llength $boxes] != 1} {
    fault "$name: [llength $boxes] shapes, one expected"
    continue
  }
  set box [lindex $boxes 0]
  set edge inside
  if {[$box yMin] == 0} {
    set edge south
  } elseif {[$box xMin] == 0} {
    set edge west
  } elseif {[$box yMax] == $height} {
    set edge north
  } elseif {[$box xMax] == $width} {
    set edge east
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  dict set placed $name [list $edge [[$box getTechLayer] getName] $x $y]
}

dict for {name want} $listed {
  lassign $want want_edge want_index want_layer want_x want_y
  if {![dict exists $placed $name]} {
    fault "$name: in the pin order but not a port of the abstract"
    continue
  }
  lassign [dict get $placed $name] edge layer x y
  if {$edge ne $want_edge} {
    fault "$name: on the $edge edge, the pin order has $want_edge"
  }
  if {$layer ne $want_layer} {
    fault "$name: on $layer, the pin order has $want_layer"
  }
  if {abs($x - $want_x) > $tolerance || abs($y - $want_y) > $tolerance} {
    fault [format "%s: at (%.3f %.3f), the pin order has (%.3f %.3f)" $name $x $y $want_x $want_y]
  }
}

foreach edge {south west north east} {
  set axis [expr {$edge in {south north} ? 2 : 3}]
  set members {}
  dict for {name info} $placed {
    if {[lindex $info 0] eq $edge} {
      lappend members [list $name [lindex $info $axis]]
    }
  }
  set rank 0
  foreach member [lsort -real -index 1 $members] {
    set name [lindex $member 0]
    if {[dict exists $listed $name] && [lindex [dict get $listed $name] 1] != $rank} {
      fault "$name: place $rank along the $edge edge, the pin order has [lindex [dict get $listed $name] 1]"
    }
    incr rank
  }
}

# ---------------------------------------------------------------- supply pins
foreach net $supply_nets {
  if {![dict exists $supply_shapes $net] || [llength [dict get $supply_shapes $net]] == 0} {
    fault "$net: no supply pin"
    continue
  }
  set count 0
  foreach box [dict get $supply_shapes $net] {
    set layer [[$box getTechLayer] getName]
    if {$layer ne $supply_layer} {
      fault "$net: supply shape on $layer [box_text $box], only $supply_layer expected"
    } else {
      incr count
    }
  }
  dict set supply_count $net $count
}

# ---------------------------------------------------------------- shapes by layer
set shapes [dict create]
foreach box [$master getObstructions] {
  dict lappend shapes [[$box getTechLayer] getName] [list obstruction $box]
}
dict for {name info} $placed {
  set mterm [$master findMTerm $name]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict lappend shapes [[$box getTechLayer] getName] [list "pin $name" $box]
    }
  }
}
dict for {net boxes} $supply_shapes {
  foreach box $boxes {
    dict lappend shapes [[$box getTechLayer] getName] [list "pin $net" $box]
  }
}

# Nothing of the block on the chip's layers.
foreach layer $chip_layers {
  if {[dict exists $shapes $layer]} {
    foreach item [dict get $shapes $layer] {
      lassign $item owner box
      fault "$owner on $layer [box_text $box]"
    }
  }
}

# Every signal layer is blocked.
foreach layer $blocked_layers {
  set blocked 0
  if {[dict exists $shapes $layer]} {
    foreach item [dict get $shapes $layer] {
      if {[lindex $item 0] eq "obstruction"} {
        incr blocked
      }
    }
  }
  if {$blocked == 0} {
    fault "$layer has no obstruction"
  }
}

# Below Metal5 and on TopMetal1 the block is open only round its own pins,
# within twice the layer's spacing.
set open_layers [concat [lrange $blocked_layers 0 end-1] [list $supply_layer]]
foreach layer $open_layers {
  set tech_layer [$tech findLayer $layer]
  set reach [expr {2 * [$tech_layer getSpacing]}]
  set free [odb::newSetFromRect 0 0 $width $height]
  if {[dict exists $shapes $layer]} {
    foreach item [dict get $shapes $layer] {
      lassign $item owner box
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      if {$owner ne "obstruction"} {
        set x0 [expr {$x0 - $reach}]
        set y0 [expr {$y0 - $reach}]
        set x1 [expr {$x1 + $reach}]
        set y1 [expr {$y1 + $reach}]
      }
      set free [odb::subtractSet $free [odb::newSetFromRect $x0 $y0 $x1 $y1]]
    }
  }
  set count 0
  foreach rect [odb::getRectangles $free] {
    incr count
    if {$count <= $shown} {
      fault "$layer open away from the pins at ([um [$rect xMin]] [um [$rect yMin]]) ([um [$rect xMax]] [um [$rect yMax]])"
    }
  }
}

# ---------------------------------------------------------------- reserved tracks
set metal5 [$tech findLayer $track_layer]
if {$metal5 eq "NULL"} {
  stop_check "layer $track_layer is not in the technology"
}
set pitch   [expr {round($track_pitch * $units)}]
set period  [expr {$track_period * $pitch}]
set origin  [$metal5 getOffset]
set keep    [expr {[$metal5 getWidth] / 2 + [$metal5 getSpacing]}]
set tracks  0
set crossed 0
for {set track $origin} {$track <= $height} {incr track $period} {
  incr tracks
}
if {[dict exists $shapes $track_layer]} {
  foreach item [dict get $shapes $track_layer] {
    lassign $item owner box
    # The nearest reserved track to the shape is the only candidate.
    set below [expr {$origin + (([$box yMin] - $origin) / $period) * $period}]
    foreach track [list $below [expr {$below + $period}]] {
      if {$track - $keep < [$box yMax] && $track + $keep > [$box yMin]} {
        incr crossed
        fault "$owner on $track_layer [box_text $box] within [um $keep] um of the reserved track at y [um $track]"
      }
    }
  }
}

# The free Metal5 area lies only along the reserved tracks, so the chip
# routes over the block on those alone.
set free [odb::newSetFromRect 0 0 $width $height]
if {[dict exists $shapes $track_layer]} {
  foreach item [dict get $shapes $track_layer] {
    set box [lindex $item 1]
    set free [odb::subtractSet $free [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  }
}
set open_area 0
foreach rect [odb::getRectangles $free] {
  set below [expr {$origin + (([$rect yMin] - $origin + $keep) / $period) * $period}]
  if {[$rect yMin] < $below - $keep - $tolerance * $units || [$rect yMax] > $below + $keep + $tolerance * $units} {
    incr open_area
    if {$open_area <= $shown} {
      fault "$track_layer open outside a reserved track at ([um [$rect xMin]] [um [$rect yMin]]) ([um [$rect xMax]] [um [$rect yMax]])"
    }
  }
}

# ---------------------------------------------------------------- report
set lines [list "Abstract of $design_name against the pin order and the reserved tracks" "" \
  [format "%-16s %s" abstract $lef_file] \
  [format "%-16s %s" "pin order" $order_file] \
  [format "%-16s %s x %s um" size [um $width] [um $height]] \
  [format "%-16s %d placed, %d listed" "signal ports" [dict size $placed] [dict size $listed]] \
  [format "%-16s %s" "supply pins" [join [lmap net $supply_nets {expr {[dict exists $supply_count $net] ? "$net [dict get $supply_count $net] on $supply_layer" : "$net none"}}] {, }]] \
  [format "%-16s %d tracks at y = [um $origin] + [um $period] k um, kept [um $keep] um clear" "reserved tracks" $tracks] \
  [format "%-16s %d shapes" "on the tracks" $crossed] \
  [format "%-16s %s" "chip layers" "[join $chip_layers { and }], [llength [concat {*}[lmap layer $chip_layers {expr {[dict exists $shapes $layer] ? [dict get $shapes $layer] : {}}}]]] shapes"] \
  [format "%-16s %d" faults [llength $faults]] ""]
foreach text [lrange $faults 0 [expr {$shown - 1}]] {
  lappend lines "  $text"
}
if {[llength $faults] == 0} {
  lappend lines "views_lef_check: PASS"
} else {
  lappend lines "views_lef_check: FAIL, [llength $faults] faults"
}
set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
exit [expr {[llength $faults] > 0}]
