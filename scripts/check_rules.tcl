# ============================================================================
# check_rules.tcl : manufacturability rule check of the routed block
# ============================================================================

set script_dir [file dirname [file normalize [info script]]]
set flow_dir   [file normalize $script_dir/../flow]

# ---------------------------------------------------------------- rules
# The values are the product's manufacturability rules, held here rather than
# taken from the flow's settings, so that the check does not follow a change
# of the flow.
set trunk_layers         {Metal4 Metal5}
set trunk_spacing_factor 2
set pin_access_reach     1.0
set padding_pin_count    5
set padding_sites        1
set reserved_layer       Metal5
set reserved_pitch       0.42
set reserved_period      4
set chip_layer           TopMetal2
set offender_limit       20

# Cells that make up a clock tree. A gate passes its CLK pin to its output.
set tree_buffers         {sg13g2_buf_* sg13g2_inv_* sg13g2_dlygate*}
set tree_gates           {sg13g2_lgcp_* sg13g2_slgcp_*}
set tree_gate_clock_pin  CLK

# ---------------------------------------------------------------- inputs
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set def_file    [setting RULES_DEF build/coadd/eco/coadd.def]
set report_file [setting RULES_REPORT "[file dirname $def_file]/rules.rpt"]

proc stop_check {message} {
  global report_file
  puts stderr "rules: FAIL, $message"
  catch {
    file mkdir [file dirname $report_file]
    set channel [open $report_file w]
    puts $channel "rules: FAIL, $message"
    close $channel
  }
  exit 2
}

if {![info exists ::env(PDK_ROOT)]} {
  stop_check "PDK_ROOT is not set"
}
# The settings name the layer RC file under FLOW_HOME, which this check
# does not read.
if {![info exists ::env(FLOW_HOME)]} {
  set ::env(FLOW_HOME) ""
}
if {[catch {source $flow_dir/settings.tcl} message]} {
  stop_check "cannot read $flow_dir/settings.tcl: $message"
}

set lef_files [list $tech_lef $cell_lef]
foreach master $sram_masters {
  lappend lef_files $sram_dir/lef/$master.lef
}
foreach file [concat $lef_files [list $def_file]] {
  if {![file readable $file]} {
    stop_check "missing input $file"
  }
}
set clock_ports [list $clock_port $axi_clock_port]

# ---------------------------------------------------------------- read
foreach file $lef_files {
  read_lef $file
}
if {[catch {read_def $def_file} message]} {
  stop_check "cannot read $def_file: $message"
}

set db    [ord::get_db]
set tech  [$db getTech]
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop_check "$def_file holds no block"
}
set units [$block getDbUnitsPerMicron]

proc dbu {microns} {
  global units
  return [expr {round($microns * $units)}]
}

proc um {value} {
  global units
  return [format "%.3f" [expr {double($value) / $units}]]
}

proc box_text {box} {
  lassign $box x0 y0 x1 y1
  return "([um $x0] [um $y0]) ([um $x1] [um $y1])"
}

# ---------------------------------------------------------------- layers
foreach name [concat $trunk_layers [list $reserved_layer $chip_layer]] {
  if {[$tech findLayer $name] eq "NULL"} {
    stop_check "layer $name is not in the technology"
  }
}
set watched_layers [lsort -unique [concat $trunk_layers [list $reserved_layer $chip_layer]]]

set trunk_spacing [dict create]
foreach name $trunk_layers {
  set spacing [[$tech findLayer $name] getSpacing]
  if {$spacing <= 0} {
    stop_check "layer $name has no minimum spacing"
  }
  dict set trunk_spacing $name [expr {$trunk_spacing_factor * $spacing}]
}

# ---------------------------------------------------------------- reserved tracks
# Track n of Metal5 lies at y = die yMin + offset + n x pitch, with the
# technology's offset and the 0.42 um pitch. Track n is reserved when
# n mod 4 == 0. A shape is on a reserved track when it overlaps the track's
# centre line widened by half the layer's minimum width on each side.
set die         [$block getDieArea]
set metal5      [$tech findLayer $reserved_layer]
if {[$metal5 getDirection] ne "HORIZONTAL"} {
  stop_check "$reserved_layer is not horizontal, so its tracks are not rows in y"
}
set track_pitch [dbu $reserved_pitch]
if {[$metal5 getPitch] != $track_pitch} {
  stop_check "$reserved_layer pitch in the technology is not $reserved_pitch um"
}
set track_offset  [$metal5 getOffset]
set track_origin  [expr {[$die yMin] + $track_offset}]
set track_period  [expr {$reserved_period * $track_pitch}]
set band_half     [expr {[$metal5 getWidth] / 2}]

# The router's Metal5 grid must lie on the same lattice, or the tracks
# counted here are not the block's tracks.
set track_grid [$block findTrackGrid $metal5]
if {$track_grid eq "NULL"} {
  stop_check "the DEF has no $reserved_layer tracks"
}
set grid_tracks    [$track_grid getGridY]
set grid_reserved  0
foreach y $grid_tracks {
  set step [expr {$y - $track_origin}]
  if {$step % $track_pitch != 0} {
    stop_check "$reserved_layer track at y [um $y] is off the [um $track_pitch] um lattice from the die origin"
  }
  if {($step / $track_pitch) % $reserved_period == 0} {
    incr grid_reserved
  }
}

# The first reserved track above y0 - band_half is the only candidate. Tcl's
# integer division rounds down, also below the origin.
proc on_reserved_track {y0 y1} {
  global track_origin track_period band_half
  set next  [expr {($y0 - $band_half - $track_origin) / $track_period + 1}]
  set track [expr {$track_origin + $next * $track_period}]
  if {$track - $band_half < $y1} {
    return $track
  }
  return ""
}

# ---------------------------------------------------------------- shapes
# Each shape is {layer x0 y0 x1 y1}. Via cuts are left out: only the metal
# of a via counts.
set via_cache [dict create]

proc via_metal {via} {
  global via_cache
  if {[dict exists $via_cache $via]} {
    return [dict get $via_cache $via]
  }
  set shapes {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    lappend shapes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  dict set via_cache $via $shapes
  return $shapes
}

proc placed_via {via x y} {
  set shapes {}
  foreach shape [via_metal $via] {
    lassign $shape layer x0 y0 x1 y1
    lappend shapes [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
  }
  return $shapes
}

# The path iterator gives segments and vias but skips patches (RECT in the
# DEF). Their offsets are read from the wire's raw encoding, an opcode of 14
# followed by three operands, and their layer and reference point from the
# decoder, in the same order.
set wire_paths [odb::dbWirePathItr]
set wire_path  [odb::dbWirePath]
set wire_item  [odb::dbWirePathShape]
set wire_codes [odb::dbWireDecoder]
set patch_code 14

proc wire_patches {wire} {
  global wire_codes patch_code
  set offsets {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    if {([$wire getOpcode $index] & 31) == $patch_code} {
      lappend offsets [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
        [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
    }
  }
  if {[llength $offsets] == 0} {
    return {}
  }
  set shapes {}
  $wire_codes begin $wire
  while {[set code [$wire_codes next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$code != $::odb::dbWireDecoder_RECT} {
      continue
    }
    lassign [$wire_codes getPoint] x y
    lassign [lindex $offsets [llength $shapes]] x0 y0 x1 y1
    lappend shapes [list [[$wire_codes getLayer] getName] [expr {$x + min($x0, $x1)}] \
      [expr {$y + min($y0, $y1)}] [expr {$x + max($x0, $x1)}] [expr {$y + max($y0, $y1)}]]
  }
  if {[llength $shapes] != [llength $offsets]} {
    stop_check "wire of [[$wire getNet] getName] has [llength $offsets] patches but [llength $shapes] decoded"
  }
  return $shapes
}

proc wire_shapes {wire} {
  global wire_paths wire_path wire_item
  set shapes {}
  $wire_paths begin $wire
  while {[$wire_paths getNextPath $wire_path]} {
    while {[$wire_paths getNextShape $wire_item]} {
      set shape [$wire_item cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        lappend shapes {*}[placed_via $via $x $y]
      } else {
        lappend shapes [list [[$wire_item cget -layer] getName] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return [concat $shapes [wire_patches $wire]]
}

proc special_shapes {net} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] x y
        lappend shapes {*}[placed_via $via $x $y]
      } else {
        lappend shapes [list [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

# Macro and cell shapes on the watched layers, in the master's frame.
set master_cache [dict create]

proc master_shapes {master} {
  global master_cache watched_layers
  if {[dict exists $master_cache $master]} {
    return [dict get $master_cache $master]
  }
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  set shapes {}
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getName] ni $watched_layers} {
      continue
    }
    lappend shapes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  dict set master_cache $master $shapes
  return $shapes
}

proc orient_point {orient width height x y} {
  switch -- $orient {
    R0    { return [list $x $y] }
    R90   { return [list [expr {$height - $y}] $x] }
    R180  { return [list [expr {$width - $x}] [expr {$height - $y}]] }
    R270  { return [list $y [expr {$width - $x}]] }
    MY    { return [list [expr {$width - $x}] $y] }
    MX    { return [list $x [expr {$height - $y}]] }
    MYR90 { return [list [expr {$height - $y}] [expr {$width - $x}]] }
    MXR90 { return [list $y $x] }
  }
  error "unknown orientation $orient"
}

proc instance_shapes {inst} {
  set master [$inst getMaster]
  set local  [master_shapes $master]
  if {[llength $local] == 0} {
    return {}
  }
  set orient [$inst getOrient]
  set width  [$master getWidth]
  set height [$master getHeight]
  set bbox   [$inst getBBox]
  set shapes {}
  foreach shape $local {
    lassign $shape layer x0 y0 x1 y1
    lassign [orient_point $orient $width $height $x0 $y0] ax ay
    lassign [orient_point $orient $width $height $x1 $y1] bx by
    lappend shapes [list $layer \
      [expr {[$bbox xMin] + min($ax, $bx)}] [expr {[$bbox yMin] + min($ay, $by)}] \
      [expr {[$bbox xMin] + max($ax, $bx)}] [expr {[$bbox yMin] + max($ay, $by)}]]
  }
  return $shapes
}

# ---------------------------------------------------------------- offenders
set counts    [dict create]
set offenders [dict create]
foreach rule {trunk_layers trunk_spacing padding reserved_tracks chip_layer} {
  dict set counts    $rule 0
  dict set offenders $rule {}
}

proc offend {rule text} {
  global counts offenders offender_limit
  dict incr counts $rule
  if {[llength [dict get $offenders $rule]] < $offender_limit} {
    dict lappend offenders $rule $text
  }
}

# ================================================================ clock trunks
# The tree is traced from each clock port through buffers, inverters and
# clock gates. A clock net that feeds another tree cell is trunk, from the
# root down to the nets that feed the leaf buffers. A net that feeds only
# registers and macros is a leaf net.
proc tree_output {iterm} {
  global tree_buffers tree_gates tree_gate_clock_pin
  set inst   [$iterm getInst]
  set master [[$inst getMaster] getName]
  set kind ""
  foreach pattern $tree_buffers {
    if {[string match $pattern $master]} {
      set kind buffer
    }
  }
  foreach pattern $tree_gates {
    if {[string match $pattern $master]} {
      set kind gate
    }
  }
  if {$kind eq "" || ![$iterm isInputSignal]} {
    return ""
  }
  if {$kind eq "gate" && [[$iterm getMTerm] getName] ne $tree_gate_clock_pin} {
    return ""
  }
  foreach candidate [$inst getITerms] {
    if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {
      return [$candidate getNet]
    }
  }
  return ""
}

set trunk_nets  [dict create]
set leaf_nets   0
set sink_count  0
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    stop_check "clock port $port is not in the DEF"
  }
  set front [list [list [$bterm getNet] 0]]
  set seen  [dict create]
  while {[llength $front] > 0} {
    set next {}
    foreach item $front {
      lassign $item net level
      if {[dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      set children {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set child [tree_output $iterm]
        if {$child ne ""} {
          lappend children $child
        } else {
          incr sink_count
        }
      }
      if {[llength $children] > 0} {
        dict set trunk_nets $net [list $port $level]
        foreach child $children {
          lappend next [list $child [expr {$level + 1}]]
        }
      } else {
        incr leaf_nets
      }
    }
    set front $next
  }
}
if {[dict size $trunk_nets] == 0} {
  stop_check "no clock trunk found from ports $clock_ports, so the clock tree is not built"
}

# ---------------------------------------------------------------- pin access
# Wire within reach of one of the net's pins is pin access and exempt.
set reach [dbu $pin_access_reach]

proc access_windows {net} {
  global reach
  set windows {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend windows [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend windows [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  return $windows
}

proc inside_window {windows x0 y0 x1 y1} {
  foreach window $windows {
    lassign $window wx0 wy0 wx1 wy1
    if {$x0 >= $wx0 && $y0 >= $wy0 && $x1 <= $wx1 && $y1 <= $wy1} {
      return 1
    }
  }
  return 0
}

# ---------------------------------------------------------------- trunk layers
# Trunk segments on Metal4 and Metal5 outside pin access go into buckets for
# the spacing test.
set bucket_size    [dbu 20.0]
set buckets        [dict create]
set segments       {}
set trunk_length   [dict create]
set unrouted       0
set routed_nets    0

proc bucket_range {x0 y0 x1 y1} {
  global bucket_size
  return [list [expr {$x0 / $bucket_size}] [expr {$y0 / $bucket_size}] \
    [expr {$x1 / $bucket_size}] [expr {$y1 / $bucket_size}]]
}

dict for {net info} $trunk_nets {
  lassign $info port level
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    incr unrouted
    offend trunk_layers "[$net getName] ($port level $level) has no routed wire"
    continue
  }
  set windows [access_windows $net]
  foreach shape [wire_shapes $wire] {
    lassign $shape layer x0 y0 x1 y1
    set length [expr {max($x1 - $x0, $y1 - $y0)}]
    dict incr trunk_length $layer $length
    if {[inside_window $windows $x0 $y0 $x1 $y1]} {
      continue
    }
    if {$layer ni $trunk_layers} {
      offend trunk_layers "[$net getName] ($port level $level) $layer [box_text [list $x0 $y0 $x1 $y1]]"
      continue
    }
    set index [llength $segments]
    set reach_spacing [dict get $trunk_spacing $layer]
    lappend segments [list $net $layer $x0 $y0 $x1 $y1 $port $level]
    lassign [bucket_range [expr {$x0 - $reach_spacing}] [expr {$y0 - $reach_spacing}] \
      [expr {$x1 + $reach_spacing}] [expr {$y1 + $reach_spacing}]] bx0 by0 bx1 by1
    for {set bx $bx0} {$bx <= $bx1} {incr bx} {
      for {set by $by0} {$by <= $by1} {incr by} {
        dict lappend buckets "$layer,$bx,$by" $index
      }
    }
  }
}

# ================================================================ block shapes
# One pass over every shape of the block: nets' wires and vias, special
# wires and their vias, pins, macro and cell shapes, and fill. Each is tested
# for reserved Metal5 tracks, for TopMetal2, and against nearby trunk
# segments for spacing.
set spaced      [dict create]
set shape_count 0
set reserved_by_kind [dict create]

proc test_shape {kind owner net shape} {
  global reserved_layer chip_layer trunk_layers buckets segments trunk_spacing spaced
  global shape_count reserved_by_kind
  lassign $shape layer x0 y0 x1 y1
  if {$layer ni [list $reserved_layer $chip_layer {*}$trunk_layers]} {
    return
  }
  incr shape_count
  if {$layer eq $chip_layer} {
    offend chip_layer "$kind $owner $layer [box_text [list $x0 $y0 $x1 $y1]]"
  }
  if {$layer eq $reserved_layer} {
    set track [on_reserved_track $y0 $y1]
    if {$track ne ""} {
      dict incr reserved_by_kind $kind
      offend reserved_tracks "$kind $owner [box_text [list $x0 $y0 $x1 $y1]] on the track at y [um $track]"
    }
  }
  if {$layer ni $trunk_layers} {
    return
  }
  set limit [dict get $trunk_spacing $layer]
  lassign [bucket_range $x0 $y0 $x1 $y1] bx0 by0 bx1 by1
  for {set bx $bx0} {$bx <= $bx1} {incr bx} {
    for {set by $by0} {$by <= $by1} {incr by} {
      set key "$layer,$bx,$by"
      if {![dict exists $buckets $key]} {
        continue
      }
      foreach index [dict get $buckets $key] {
        if {[dict exists $spaced $index]} {
          continue
        }
        lassign [lindex $segments $index] trunk_net trunk_layer sx0 sy0 sx1 sy1 port level
        if {$trunk_net eq $net} {
          continue
        }
        set dx [expr {max(0, $sx0 - $x1, $x0 - $sx1)}]
        set dy [expr {max(0, $sy0 - $y1, $y0 - $sy1)}]
        if {$dx * $dx + $dy * $dy < $limit * $limit} {
          dict set spaced $index 1
          set gap [expr {sqrt($dx * $dx + $dy * $dy)}]
          offend trunk_spacing "[$trunk_net getName] ($port level $level) $layer\
            [box_text [list $sx0 $sy0 $sx1 $sy1]] is [um $gap] um from $kind $owner\
            [box_text [list $x0 $y0 $x1 $y1]], limit [um $limit] um"
        }
      }
    }
  }
}

foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr routed_nets
    foreach shape [wire_shapes $wire] {
      test_shape wire [$net getName] $net $shape
    }
  }
  foreach shape [special_shapes $net] {
    test_shape special [$net getName] $net $shape
  }
}
if {$routed_nets == 0} {
  stop_check "$def_file has no routed nets"
}

foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      test_shape pin [$bterm getName] [$bterm getNet] [list [[$box getTechLayer] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

foreach inst [$block getInsts] {
  foreach shape [instance_shapes $inst] {
    test_shape instance [$inst getName] "" $shape
  }
}

foreach fill [$block getFills] {
  set rect [$fill getRect]
  test_shape fill fill "" [list [[$fill getTechLayer] getName] \
    [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

# ================================================================ padding
# Each standard cell with five or more signal pins needs one free site to
# its left and right. Fill and decap cells (class CORE SPACER) do not count
# as neighbours. Macros count in every row that they cover.
proc signal_pins {master} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr count
    }
  }
  return $count
}

set rows [dict create]
set site_width 0
foreach row [$block getRows] {
  set bbox [$row getBBox]
  dict set rows [$bbox yMin] [list [$bbox yMax]]
  set site_width [[$row getSite] getWidth]
}
if {$site_width == 0} {
  stop_check "$def_file has no rows"
}
set padding_gap [expr {$padding_sites * $site_width}]

set row_cells   [dict create]
set padded      0
set padded_area 0
set spares      0
set spare_flops 0
set spares_used 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set bbox [$inst getBBox]
  set needs_padding [expr {![$master isBlock] && [signal_pins $master] >= $padding_pin_count}]
  if {$needs_padding} {
    incr padded
    set padded_area [expr {$padded_area + 2.0 * $padding_gap * [$bbox getDY]}]
  }
  if {[string match spare_* [$inst getName]]} {
    incr spares
    incr spare_flops $needs_padding
    foreach iterm [$inst getITerms] {
      if {[$master getName] ne $spare_tie_cell && [$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        incr spares_used
      }
    }
  }
  set record [list [$bbox xMin] [$bbox xMax] $needs_padding [$inst getName] [$master getName]]
  if {[$master isBlock]} {
    dict for {row_low row_info} $rows {
      if {$row_low < [$bbox yMax] && [lindex $row_info 0] > [$bbox yMin]} {
        dict lappend row_cells $row_low $record
      }
    }
  } else {
    dict lappend row_cells [$bbox yMin] $record
  }
}

dict for {row_low cells} $row_cells {
  set cells [lsort -integer -index 0 $cells]
  set count [llength $cells]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $cells $index] x0 x1 needs name master
    if {!$needs} {
      continue
    }
    if {$index > 0} {
      lassign [lindex $cells [expr {$index - 1}]] left_x0 left_x1 - left_name left_master
      if {$x0 - $left_x1 < $padding_gap} {
        offend padding "$name ($master) at x [um $x0] y [um $row_low]: [um [expr {$x0 - $left_x1}]] um\
          to $left_name ($left_master) on its left"
      }
    }
    if {$index < $count - 1} {
      lassign [lindex $cells [expr {$index + 1}]] right_x0 right_x1 - right_name right_master
      if {$right_x0 - $x1 < $padding_gap} {
        offend padding "$name ($master) at x [um $x0] y [um $row_low]: [um [expr {$right_x0 - $x1}]] um\
          to $right_name ($right_master) on its right"
      }
    }
  }
}

# ================================================================ report
set titles {
  trunk_layers    "clock trunk wire outside pin access off Metal4 and Metal5"
  trunk_spacing   "clock trunk segments closer than twice the minimum spacing"
  padding         "cells with five or more signal pins without a free site each side"
  reserved_tracks "block shapes on reserved Metal5 tracks"
  chip_layer      "block shapes on TopMetal2"
}

set failures 0
dict for {rule count} $counts {
  if {$count > 0} {
    incr failures
  }
}

set trunk_total 0
set trunk_on_layers 0
dict for {layer length} $trunk_length {
  incr trunk_total $length
  if {$layer in $trunk_layers} {
    incr trunk_on_layers $length
  }
}
set ports_text {}
foreach port $clock_ports {
  set count 0
  set depth 0
  dict for {net info} $trunk_nets {
    if {[lindex $info 0] eq $port} {
      incr count
      set depth [expr {max($depth, [lindex $info 1] + 1)}]
    }
  }
  lappend ports_text "$port $count nets in $depth levels"
}
set kinds_text {}
dict for {kind count} $reserved_by_kind {
  lappend kinds_text "$kind $count"
}

file mkdir [file dirname $report_file]
set channel [open $report_file w]
puts $channel "Manufacturability rule check of [$block getName]"
puts $channel ""
puts $channel [format "%-18s %s" "DEF" $def_file]
puts $channel [format "%-18s %s" "clock trunk" "[join $ports_text {, }], [dict size $trunk_nets] trunk and $leaf_nets leaf nets, $sink_count sinks"]
puts $channel [format "%-18s %s" "trunk wire" "[um $trunk_total] um, [um $trunk_on_layers] um on [join $trunk_layers { and }]"]
puts $channel [format "%-18s %s" "trunk spacing" "[join [lmap {layer limit} $trunk_spacing {format "%s %s um" $layer [um $limit]}] {, }], [llength $segments] trunk shapes tested"]
puts $channel [format "%-18s %s" "pin access" "within $pin_access_reach um of a pin of the net"]
puts $channel [format "%-18s %s" "reserved tracks" "$reserved_layer y = [um $track_origin] + [um $track_period] k um (track n = $reserved_period k, pitch [um $track_pitch] um from the die origin), band [um [expr {2 * $band_half}]] um"]
puts $channel [format "%-18s %s" "router grid" "[llength $grid_tracks] $reserved_layer tracks, $grid_reserved on reserved positions"]
puts $channel [format "%-18s %s" "padding" "$padded cells padded by $padding_sites site ([um $padding_gap] um), padding area [format %.4f [expr {$padded_area / double($units) / $units / 1e6}]] mm2 outside utilization"]
puts $channel [format "%-18s %s" "spare cells" "$spares (spare_*), $spares_used of them in use, all checked like every other cell; $spare_flops of them padded"]
puts $channel [format "%-18s %s" "shapes tested" "$shape_count on [join $watched_layers {, }]"]
puts $channel [format "%-18s %s" "counts" "shapes (wire segments, via metal and patches), each trunk shape once"]
puts $channel ""
puts $channel [format "%-16s %8s  %-6s %s" rule count result description]
dict for {rule count} $counts {
  puts $channel [format "%-16s %8d  %-6s %s" $rule $count [expr {$count == 0 ? "pass" : "FAIL"}] \
    [dict get $titles $rule]]
}
if {[llength $kinds_text] > 0} {
  puts $channel ""
  puts $channel "reserved track shapes by kind: [join $kinds_text {, }]"
}
dict for {rule list} $offenders {
  if {[llength $list] == 0} {
    continue
  }
  puts $channel ""
  puts $channel "$rule, first [llength $list] of [dict get $counts $rule]:"
  foreach text $list {
    puts $channel "  [regsub -all {\s+} $text { }]"
  }
}
puts $channel ""
if {$failures == 0} {
  puts $channel "rules: PASS"
} else {
  puts $channel "rules: FAIL, $failures of [dict size $counts] rules violated"
}
close $channel

puts [exec cat $report_file]
if {$failures > 0} {
  exit 1
}
exit 0
