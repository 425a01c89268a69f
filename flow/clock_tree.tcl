# ============================================================================
# clock_tree.tcl : designed upper clock tree, taps and gated subtrees
# ============================================================================

# Expects block, sram_clocks ({inst net} pairs, clock pins disconnected) and
# flow/regions.tcl. Leaves tree_nets (upper-tree nets by role), tap_sinks,
# gate_sinks and sram_branch_nets for the stages after it.

source $flow_dir/regions.tcl

# ---------------------------------------------------------------- geometry
# Points are {x y} in um. A point inside an SRAM (with its halo) goes to the
# nearest edge outside it, so that a buffer placed there is legal nearby.
proc free_point {point} {
  global macro_halo_x macro_halo_y tree_sram_clearance
  lassign $point x y
  for {set pass 0} {$pass < 4} {incr pass} {
    set moved 0
    dict for {name box} [sram_boxes] {
      lassign $box x0 y0 x1 y1
      set x0 [expr {$x0 - $macro_halo_x - $tree_sram_clearance}]
      set x1 [expr {$x1 + $macro_halo_x + $tree_sram_clearance}]
      set y0 [expr {$y0 - $macro_halo_y - $tree_sram_clearance}]
      set y1 [expr {$y1 + $macro_halo_y + $tree_sram_clearance}]
      if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
        continue
      }
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
      set moved 1
    }
    if {!$moved} {
      break
    }
  }
  lassign [core_box] core_x0 core_y0 core_x1 core_y1
  set x [expr {min(max($x, $core_x0 + 5.0), $core_x1 - 5.0)}]
  set y [expr {min(max($y, $core_y0 + 5.0), $core_y1 - 5.0)}]
  return [list $x $y]
}

# Nodes and taps stay south of the stacks, where the trunk layers run
# both ways.
proc south_point {point} {
  global macro_halo_y tree_sram_clearance
  lassign $point x y
  set lowest $y
  foreach box [dict values [sram_boxes]] {
    lassign $box bx0 by0 bx1 by1
    if {$x >= $bx0 && $x <= $bx1} {
      set lowest [expr {min($lowest, $by0 - $macro_halo_y - 2 * $tree_sram_clearance)}]
    }
  }
  return [free_point [list $x $lowest]]
}

proc iterm_point {iterm} {
  set box [$iterm getBBox]
  return [list [um [$box xCenter]] [um [$box yCenter]]]
}

proc centroid {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set count [llength $points]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# split_group sorts on integer places, so points go to it in DBU.
proc dbu_entry {object point} {
  return [list $object [dbu [lindex $point 0]] [dbu [lindex $point 1]]]
}

proc entry_point {entry} {
  return [list [um [lindex $entry 1]] [um [lindex $entry 2]]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# ---------------------------------------------------------------- tree cells
# Every upper-tree buffer is placed at its point and drives a new net.
set tree_cells {}

proc add_tree_buffer {name master_name point input} {
  global block tree_cells
  set master [[ord::get_db] findMaster $master_name]
  set inst   [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  lassign $point x y
  $inst setLocation [expr {[dbu $x] - [$master getWidth] / 2}] [expr {[dbu $y] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  lappend tree_cells $inst
  return $output
}

# ---------------------------------------------------------------- paths
# Metal4 runs vertically and is blocked over the SRAMs, and Metal5 runs
# across them, so a trunk wire cannot go up or down over a stack. A chain
# whose L path would do so turns up the nearest free column beside the
# stack instead, with a buffer at every corner, so that each of its nets is
# one straight wire that the router and the estimate see alike.
proc crosses_sram {x y0 y1} {
  global macro_halo_x tree_sram_clearance
  set margin [expr {$macro_halo_x + $tree_sram_clearance}]
  foreach box [dict values [sram_boxes]] {
    lassign $box bx0 by0 bx1 by1
    if {$x > $bx0 - $margin && $x < $bx1 + $margin && max($y0, $y1) > $by0 + 1.0 && min($y0, $y1) < $by1 - 1.0} {
      return 1
    }
  }
  return 0
}

proc free_column {x y0 y1} {
  global macro_halo_x tree_sram_clearance
  set margin [expr {$macro_halo_x + 2 * $tree_sram_clearance}]
  lassign [core_box] core_x0 core_y0 core_x1 core_y1
  set candidates [list [expr {$core_x0 + $margin}] [expr {$core_x1 - $margin}]]
  foreach box [dict values [sram_boxes]] {
    lappend candidates [expr {[lindex $box 0] - $margin}] [expr {[lindex $box 2] + $margin}]
  }
  set best ""
  foreach candidate $candidates {
    if {![crosses_sram $candidate $y0 $y1] && ($best eq "" || abs($candidate - $x) < abs($best - $x))} {
      set best $candidate
    }
  }
  return $best
}

# The path is a list of {point fixed} pairs: a fixed point takes a buffer.
# Where either L is free, its corner is only the way that repeaters follow.
proc path_points {start end} {
  global tree_jog
  lassign $start xs ys
  lassign $end xe ye
  if {![crosses_sram $xe $ys $ye]} {
    return [list [list $start 1] [list [list $xe $ys] 0] [list $end 1]]
  }
  if {![crosses_sram $xs $ys $ye]} {
    return [list [list $start 1] [list [list $xs $ye] 0] [list $end 1]]
  }
  set column [free_column [expr {($xs + $xe) / 2}] $ys $ye]
  set path [list [list $start 1]]
  foreach corner [list [list $column $ys] [list $column $ye]] {
    lassign [lindex $path end] last
    set fixed [expr {[distance $corner $last] > $tree_jog && [distance $corner $end] > $tree_jog}]
    lappend path [list $corner $fixed]
  }
  lappend path [list $end 1]
  return $path
}

# Stretches between fixed points, each as its list of points.
proc path_stretches {path} {
  set stretches {}
  set current [list [lindex $path 0 0]]
  foreach entry [lrange $path 1 end] {
    lassign $entry point fixed
    lappend current $point
    if {$fixed} {
      lappend stretches $current
      set current [list $point]
    }
  }
  return $stretches
}

proc polyline_length {points} {
  set length 0.0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set length [expr {$length + [distance $from $to]}]
  }
  return $length
}

# The point at a distance along a polyline.
proc polyline_point {points along} {
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set leg [distance $from $to]
    if {$along <= $leg || $to eq [lindex $points end]} {
      set share [expr {$leg > 0 ? min(1.0, $along / $leg) : 0.0}]
      lassign $from x0 y0
      lassign $to x1 y1
      return [list [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}]]
    }
    set along [expr {$along - $leg}]
  }
  return [lindex $points end]
}

# Buffers a chain needs along its path: one at each fixed point and one
# more every segment on longer stretches.
proc path_levels {start end} {
  global tree_segment
  set stretches [path_stretches [path_points $start $end]]
  set levels [expr {[llength $stretches] + 1}]
  foreach stretch $stretches {
    incr levels [expr {max(0, int(ceil([polyline_length $stretch] / $tree_segment)) - 1)}]
  }
  return $levels
}

proc chain_levels {pairs} {
  set levels 2
  foreach pair $pairs {
    set levels [expr {max($levels, [path_levels {*}$pair])}]
  }
  return $levels
}

# A chain of levels buffers from start to end along its path, the first at
# start and the last at end, so that every branch of one tier has the same
# number of levels whatever its length. Buffers beyond those at the fixed
# points go to the stretches with the longest wire per buffer. Returns the
# nets, last one first.
proc add_chain {prefix input start end levels} {
  global tree_buffer
  set stretches [path_stretches [path_points $start $end]]
  set count [llength $stretches]
  set inner [lrepeat $count 0]
  for {set spare [expr {$levels - $count - 1}]} {$spare > 0} {incr spare -1} {
    set longest 0
    set longest_wire -1.0
    for {set index 0} {$index < $count} {incr index} {
      set wire [expr {[polyline_length [lindex $stretches $index]] / ([lindex $inner $index] + 1)}]
      if {$wire > $longest_wire} {
        set longest $index
        set longest_wire $wire
      }
    }
    lset inner $longest [expr {[lindex $inner $longest] + 1}]
  }
  set places {}
  for {set index 0} {$index < $count} {incr index} {
    set stretch [lindex $stretches $index]
    set length [polyline_length $stretch]
    set parts [expr {[lindex $inner $index] + 1}]
    for {set step 0} {$step < $parts} {incr step} {
      lappend places [polyline_point $stretch [expr {$length * $step / $parts}]]
    }
  }
  lappend places $end
  set nets {}
  set level 0
  foreach point $places {
    set input [add_tree_buffer "${prefix}_$level" $tree_buffer [free_point $point] $input]
    set nets [linsert $nets 0 $input]
    incr level
  }
  return $nets
}

# A delay cell in front of a buffer, beside it, so that a branch can be
# slowed by a cell that drives one input and not the branch wire.
proc add_trim {prefix inst} {
  global tree_buffer
  set input [$inst findITerm A]
  set net [$input getNet]
  $input disconnect
  set box [$inst getBBox]
  set point [list [um [$box xCenter]] [um [$box yCenter]]]
  set output [add_tree_buffer $prefix $tree_buffer $point $net]
  $input connect $output
  return [list [lindex $::tree_cells end] $output]
}


# ---------------------------------------------------------------- clock sinks
# The core clock's sinks before the tree: registers go to the taps, clock
# gates to the early feeds. Anything else stops the stage.
set clock_net [[$block findBTerm $clock_port] getNet]
set gates     {}
set registers {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq $clock_gate_cell} {
    lappend gates [$iterm getInst]
  } elseif {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
    lappend registers $iterm
  } else {
    error "clock tree: unknown sink [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on $clock_port"
  }
}

# Registers behind each gate, measured later as the gate's leaves. Each
# gate moves to the centroid of its registers, so that its subtree's delay
# follows its register count and not where placement left it.
set gate_sinks [dict create]
foreach gate $gates {
  set sinks {}
  set points {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [$iterm getInst]
      lappend points [iterm_point $iterm]
    }
  }
  dict set gate_sinks [$gate getName] $sinks
  lassign [free_point [centroid $points]] x y
  set master [$gate getMaster]
  $gate setLocation [expr {[dbu $x] - [$master getWidth] / 2}] [expr {[dbu $y] - [$master getHeight] / 2}]
}
puts "clock tree: [llength $registers] ungated registers, [llength $gates] gates, [llength $sram_clocks] SRAMs"

# ---------------------------------------------------------------- taps
# Shared units go to their zone's tap by name, lane logic to its column's
# tap. Cells of neither (spare flops, reset synchronizers) go by place.
set zones [shared_zones]
proc sink_tap {inst} {
  global zones
  set name [$inst getName]
  set lane [cell_lane $name]
  if {$lane ne ""} {
    return "lane_$lane"
  }
  dict for {zone entry} $zones {
    foreach pattern [lindex $entry 0] {
      if {[string match $pattern $name]} {
        return $zone
      }
    }
  }
  set box [$inst getBBox]
  set x [um [$box xCenter]]
  set y [um [$box yCenter]]
  dict for {zone entry} $zones {
    foreach box [lindex $entry 1] {
      if {[box_contains $box $x $y]} {
        return $zone
      }
    }
  }
  set lane 0
  foreach column [lane_columns] {
    if {[box_contains $column $x $y]} {
      return "lane_$lane"
    }
    incr lane
  }
  return "lane_[expr {$lane - 1}]"
}

set zone_sinks [dict create]
foreach iterm $registers {
  dict lappend zone_sinks [sink_tap [$iterm getInst]] $iterm
}

# A lane's registers are split from west to east over several taps. The
# tree builder's subtrees branch by two a level, so each split saves it a
# level at the cost of fanout at the region node. Each part spans the
# column from south to north, so that its tap lies south of the stack and
# every part has the same share of wire over the stack.
set tap_sinks [dict create]
dict for {tap iterms} $zone_sinks {
  if {![string match lane_* $tap]} {
    dict set tap_sinks $tap $iterms
    continue
  }
  set entries [lsort -real -index 1 [lmap iterm $iterms {concat $iterm [iterm_point $iterm]}]]
  set size [expr {int(ceil([llength $iterms] / double($tree_lane_taps)))}]
  for {set index 0} {$index < $tree_lane_taps} {incr index} {
    set group [lrange $entries [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
    dict set tap_sinks ${tap}_$index [lmap entry $group {lindex $entry 0}]
  }
}

# Each endpoint of the upper tree: {kind point}. Taps sit south of their
# sinks' centroid, SRAM branches in a pin channel of their stack, gate
# feeds at the centroid of their group of gates.
set endpoints [dict create]
dict for {tap iterms} $tap_sinks {
  dict set endpoints "tap_$tap" [list tap [south_point [centroid [lmap iterm $iterms {iterm_point $iterm}]]]]
}

proc point_column {point} {
  global lane_count
  set column 0
  foreach box [lane_columns] {
    if {[lindex $point 0] < [lindex $box 2]} {
      break
    }
    incr column
  }
  return [expr {min($column, $lane_count - 1)}]
}

# ---------------------------------------------------------------- SRAM branches
# One branch a stack. It ends in the pin channel between the two SRAMs
# whose clock pins face each other nearest the middle of the stack, and
# feeds every clock buffer of the stack from there.
set sram_pins [dict create]
foreach pair $sram_clocks {
  set inst [lindex $pair 0]
  set point [iterm_point [$inst findITerm A_CLK]]
  dict lappend sram_pins [point_column $point] [list $inst {*}$point]
}
set sram_endpoint [dict create]
set sram_groups   [dict create]
dict for {column pins} $sram_pins {
  set pins   [lsort -real -index 2 $pins]
  set middle [lindex [centroid [lmap entry $pins {lrange $entry 1 2}]] 1]
  set best   ""
  for {set pin 0} {$pin < [llength $pins] - 1} {incr pin} {
    set low  [lindex $pins $pin 2]
    set high [lindex $pins [expr {$pin + 1}] 2]
    if {$high - $low > 1.5 * $pin_channel || [crosses_sram [lindex $pins $pin 1] $low $high]} {
      continue
    }
    set point [list [lindex $pins $pin 1] [expr {($low + $high) / 2}]]
    if {$best eq "" || abs([lindex $point 1] - $middle) < abs([lindex $best 1] - $middle)} {
      set best $point
    }
  }
  if {$best eq ""} {
    error "clock tree: no pin channel between two SRAMs in column $column"
  }
  set name "sram_$column"
  dict set endpoints $name [list sram [free_point $best]]
  dict set sram_groups $name [lmap entry $pins {lindex $entry 0}]
  foreach entry $pins {
    dict set sram_endpoint [[lindex $entry 0] getName] $name
  }
}

# Every gate gets a feed buffer beside it, whose cell sets the gate's delay
# against the others.
set feeds [dict create]
set index 0
foreach gate $gates {
  set clock_pin [$gate findITerm CLK]
  set point [iterm_point $clock_pin]
  set net [add_tree_buffer "clock_feed_$index" $tree_buffer $point $clock_net]
  $clock_pin disconnect
  $clock_pin connect $net
  dict set feeds [$gate getName] [lindex $tree_cells end]
  incr index
}

# Gates are split by place into groups of at most size, one feed a group.
proc feed_groups {prefix gates size {span 0}} {
  set entries [lmap gate $gates {dbu_entry $gate [iterm_point [$gate findITerm CLK]]}]
  set groups [dict create]
  set index 0
  foreach group [split_group $entries $size [dbu $span]] {
    dict set groups "${prefix}_$index" [list [centroid [lmap entry $group {entry_point $entry}]] \
      [lmap entry $group {lindex $entry 0}]]
    incr index
  }
  return $groups
}

# ---------------------------------------------------------------- regions
# One region node a lane column, south of its taps. A gate that the region
# node reaches without turning round a stack shares the feeds that the
# fanout limit leaves beside the column's taps. A gate behind a stack (in
# the pin channels) is fed from the distribution point instead, since the
# way round the stack costs it two levels.
set column_endpoints [dict create]
dict for {name entry} $endpoints {
  lassign $entry kind point
  if {$kind ne "sram"} {
    dict lappend column_endpoints [point_column $point] $name
  }
}
set region_points [dict create]
dict for {column names} $column_endpoints {
  dict set region_points $column [south_point [centroid [lmap name $names {lindex [dict get $endpoints $name] 1}]]]
}

set column_gates [dict create]
set far_gates {}
foreach gate $gates {
  set point [iterm_point [$gate findITerm CLK]]
  set column [point_column $point]
  if {[path_levels [dict get $region_points $column] $point] > 2} {
    lappend far_gates $gate
  } else {
    dict lappend column_gates $column $gate
  }
}

proc fitted_groups {prefix gates free} {
  global tree_fanout
  for {set size 1} {$size <= $tree_fanout} {incr size} {
    set groups [feed_groups $prefix $gates $size]
    if {[dict size $groups] <= $free} {
      return $groups
    }
  }
  error "clock tree: [llength $gates] gates at $prefix, over what the fanout limit allows"
}

set gate_groups [dict create]
dict for {column group} $column_gates {
  set groups [fitted_groups gate_$column $group [expr {$tree_fanout - [llength [dict get $column_endpoints $column]]}]]
  dict for {name entry} $groups {
    dict set gate_groups $name $entry
    dict set endpoints $name [list gate [free_point [lindex $entry 0]]]
    dict lappend column_endpoints $column $name
  }
}
set regions [dict create]
dict for {column names} [lsort -stride 2 -integer -index 0 $column_endpoints] {
  dict set regions "region_$column" [list [dict get $region_points $column] $names]
}
set far_groups [dict create]
if {[llength $far_gates]} {
  set far_groups [fitted_groups gate_far $far_gates [expr {$tree_fanout - [dict size $regions]}]]
  dict for {name entry} $far_groups {
    dict set gate_groups $name $entry
    dict set endpoints $name [list gate [free_point [lindex $entry 0]]]
  }
}

# ---------------------------------------------------------------- trunk
# The root sits by the clock pin and the distribution point at the centroid
# of the region nodes. The early roots beside it start the early branches,
# so that the clock net carries a few pins close by and no wire.
set port_box [[$block findBTerm $clock_port] getBBox]
set root_point [free_point [list [um [$port_box xCenter]] [um [$port_box yCenter]]]]
set distribution_point [south_point [centroid [lmap {name entry} $regions {lindex $entry 0}]]]
set trunk_levels [chain_levels [list [list $root_point $distribution_point]]]
set trunk_nets [add_chain clock_trunk $clock_net $root_point $distribution_point $trunk_levels]
set distribution_net [lindex $trunk_nets 0]
set early_root_nets {}
for {set index 0} {$index < $tree_early_roots} {incr index} {
  lappend early_root_nets [add_tree_buffer clock_early_root_$index $tree_buffer $root_point $clock_net]
}
set early_root_net [lindex $early_root_nets 0]

# ---------------------------------------------------------------- regions and branches
# Every region chain has the same levels, and so has every tap branch and
# every SRAM branch. An early branch runs from an early root to an SRAM
# stack or to a gate that needs an earlier clock than a gate feed gives,
# and so skips the trunk and region chains.
set region_pairs {}
set branch_pairs {}
dict for {region entry} $regions {
  lassign $entry point names
  lappend region_pairs [list $distribution_point $point]
  foreach name $names {
    if {[lindex [dict get $endpoints $name] 0] eq "tap"} {
      lappend branch_pairs [list $point [lindex [dict get $endpoints $name] 1]]
    }
  }
}
set early_pairs {}
dict for {name entry} $endpoints {
  if {[lindex $entry 0] eq "sram"} {
    lappend early_pairs [list $root_point [lindex $entry 1]]
  }
}
foreach pair [concat $region_pairs $branch_pairs $early_pairs] {
  puts [format "clock tree: path %s, %d levels" [lmap entry [path_points {*}$pair] {format "(%.0f %.0f)%s" {*}[lindex $entry 0] [expr {[lindex $entry 1] ? "" : "*"}]}] \
    [path_levels {*}$pair]]
}
set region_levels [chain_levels $region_pairs]
set branch_levels [chain_levels $branch_pairs]
set early_levels  [chain_levels $early_pairs]

set tree_nets [dict create trunk [concat $trunk_nets $early_root_nets] region {} branch {} \
  tap {} sram {} gate {} early {}]
set branch_chains [dict create]
# Gate feed branches start beside the region node but take the net ahead
# of it, so that they lead the taps by one level. Each has the levels that
# its own path needs, since its feed cell balances it alone.
dict for {region entry} $regions {
  lassign $entry point names
  set nets [add_chain clock_$region $distribution_net $distribution_point $point $region_levels]
  dict lappend tree_nets region {*}$nets
  foreach name $names {
    lassign [dict get $endpoints $name] kind end
    if {$kind eq "gate"} {
      set chain [add_chain clock_$name [lindex $nets 1] $point $end [chain_levels [list [list $point $end]]]]
    } else {
      set chain [add_chain clock_$name [lindex $nets 0] $point $end $branch_levels]
    }
    dict set branch_chains $name $chain
    dict lappend tree_nets branch {*}[lrange $chain 1 end]
    dict lappend tree_nets $kind [lindex $chain 0]
  }
}
dict for {name entry} $far_groups {
  set end [lindex [dict get $endpoints $name] 1]
  set chain [add_chain clock_$name $distribution_net $distribution_point $end \
    [chain_levels [list [list $distribution_point $end]]]]
  dict set branch_chains $name $chain
  dict lappend tree_nets branch {*}[lrange $chain 1 end]
  dict lappend tree_nets gate [lindex $chain 0]
}
dict for {name entry} $endpoints {
  lassign $entry kind end
  if {$kind eq "sram"} {
    set chain [add_chain clock_$name $early_root_net $root_point $end $early_levels]
    dict set branch_chains $name $chain
    dict lappend tree_nets branch {*}[lrange $chain 1 end]
    dict lappend tree_nets sram [lindex $chain 0]
  }
}
# Every tap gets a delay cell before its last buffer. The SRAM branches
# need every lead they have, so they go without one.
set trims [dict create]
dict for {name nets} $branch_chains {
  if {[lindex [dict get $endpoints $name] 0] eq "tap"} {
    lassign [add_trim clock_${name}_trim [[[lindex $nets 0] getFirstOutput] getInst]] trim net
    dict set trims $name $trim
    dict lappend tree_nets branch $net
  }
}
puts "clock tree: levels trunk $trunk_levels, region $region_levels, branch $branch_levels,\
  early $early_levels, [dict size $regions] regions, [dict size $endpoints] endpoints"

# ---------------------------------------------------------------- sinks to endpoints
dict for {tap iterms} $tap_sinks {
  set net [lindex [dict get $branch_chains "tap_$tap"] 0]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

proc feed_gates {groups chains} {
  global feeds
  dict for {name entry} $groups {
    set net [lindex [dict get $chains $name] 0]
    foreach gate [lindex $entry 1] {
      set input [[dict get $feeds [$gate getName]] findITerm A]
      $input disconnect
      $input connect $net
    }
  }
}
feed_gates $gate_groups $branch_chains

set sram_branch_nets [dict create]
dict for {name insts} $sram_groups {
  dict set sram_branch_nets $name [dict get $branch_chains $name]
}
detailed_placement

# ---------------------------------------------------------------- subtrees
# The tree builder builds below each tap, each gate and the register clock,
# and nowhere above them.
set subtree_nets [lmap net [dict get $tree_nets tap] {$net getName}]
foreach gate $gates {
  lappend subtree_nets [[[$gate findITerm GCLK] getNet] getName]
}
lappend subtree_nets [[[$block findBTerm $axi_clock_port] getNet] getName]
clock_tree_synthesis \
  -clk_nets $subtree_nets \
  -buf_list $cts_buffers \
  -root_buf $cts_root_buffer \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -sink_buffer_max_cap_derate $tree_cap_derate \
  -apply_ndr none

# ---------------------------------------------------------------- trunk rule
# Every clock net above the leaf buffers gets double spacing, before the
# tree is measured, since the rule changes its capacitance. The clock
# ports' own nets are trunk nets as well.
create_ndr -name $cts_trunk_rule -spacing *2
foreach port [list $clock_port $axi_clock_port] {
  [[$block findBTerm $port] getNet] setSigType CLOCK
}

# A net is trunk when it feeds another tree cell: a buffer, an inverter, a
# delay cell or a gate's clock pin. The rule check traces the tree the same
# way, so a net that feeds registers and a tree cell is trunk as well.
proc feeds_tree_cell {iterm} {
  if {![$iterm isInputSignal]} {
    return 0
  }
  set master [[$iterm getInst] getMaster]
  if {[$master findMTerm GCLK] ne "NULL"} {
    return [expr {[[$iterm getMTerm] getName] eq "CLK"}]
  }
  return [regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]
}

proc assign_trunk_rule {} {
  global cts_trunk_rule
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[feeds_tree_cell $iterm]} {
        assign_ndr -ndr $cts_trunk_rule -net [$net getName]
        incr count
        break
      }
    }
  }
  return $count
}
puts "clock tree: [assign_trunk_rule] trunk nets with rule $cts_trunk_rule"

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---------------------------------------------------------------- arrivals
# Late arrivals are the slow corner's, early ones the fast corner's.
proc pin_late {pin} {
  set value [get_property $pin arrival_max_rise]
  return [expr {$value eq "" ? 0.0 : $value}]
}

proc pin_early {pin} {
  set value [get_property $pin arrival_min_rise]
  return [expr {$value eq "" ? 0.0 : $value}]
}

proc clock_pins {insts} {
  return [get_pins [lmap inst $insts {string cat [$inst getName] /CLK}]]
}

proc mean_arrival {pins {side late}} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [pin_$side $pin]}]
  }
  return [expr {$total / [llength $pins]}]
}

set tap_pins [dict create]
dict for {tap iterms} $tap_sinks {
  dict set tap_pins $tap [clock_pins [lmap iterm $iterms {$iterm getInst}]]
}
set ungated_pins [concat {*}[dict values $tap_pins]]

# ---------------------------------------------------------------- tap balance
# Every tap is brought to the latest tap's leaf mean by the cells of its
# own branch, so that every branch keeps its levels.
proc chain_cells {nets} {
  return [lmap net $nets {[$net getFirstOutput] getInst}]
}

# The delay cell and the cell that drives the branch wire are chosen
# together, the pair that brings the tap's leaf mean closest to the latest.
set branch_drivers {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4}
proc tune_branch {trim driver pins target {trim_cells ""}} {
  global tree_delay_cells branch_drivers
  if {$trim_cells eq ""} {
    set trim_cells $tree_delay_cells
  }
  set best {}
  set best_error 1e9
  foreach driver_cell $branch_drivers {
    $driver swapMaster [[ord::get_db] findMaster $driver_cell]
    foreach trim_cell $trim_cells {
      $trim swapMaster [[ord::get_db] findMaster $trim_cell]
      set error [expr {abs($target - [mean_arrival $pins])}]
      if {$error < $best_error} {
        set best [list $driver_cell $trim_cell]
        set best_error $error
      }
    }
  }
  $driver swapMaster [[ord::get_db] findMaster [lindex $best 0]]
  $trim swapMaster [[ord::get_db] findMaster [lindex $best 1]]
  return $best_error
}

set tap_means [dict map {tap pins} $tap_pins {mean_arrival $pins}]
set tap_target [tcl::mathfunc::max {*}[dict values $tap_means]]
puts "clock tree: tap leaf means before balance [dict map {tap mean} $tap_means {format %.3f $mean}]"
# Each choice loads the region net a little, so the taps are tuned over a
# fixed number of rounds.
for {set round 0} {$round < $tap_balance_rounds} {incr round} {
  dict for {tap pins} $tap_pins {
    set chain [dict get $branch_chains "tap_$tap"]
    set driver [[[lindex $chain end] getFirstOutput] getInst]
    if {[dict exists $trims "tap_$tap"]} {
      tune_branch [dict get $trims "tap_$tap"] $driver $pins $tap_target
    } else {
      tune_branch [[[lindex $chain 0] getFirstOutput] getInst] $driver $pins $tap_target $branch_drivers
    }
  }
}
dict for {tap pins} $tap_pins {
  puts [format "clock tree: tap %-12s leaf mean %.3f ns, cells %s" $tap [mean_arrival $pins] \
    [lmap inst [chain_cells [dict get $branch_chains "tap_$tap"]] {[$inst getMaster] getName}]]
}

set target_late  [mean_arrival $ungated_pins late]
set target_early [mean_arrival $ungated_pins early]

# ---------------------------------------------------------------- gated subtrees
# Each gate's subtree is measured from its output: the leaf mean less the
# arrival at the gate's output, at both corners.
set gate_offsets [dict create]
foreach gate $gates {
  set output [get_pins "[$gate getName]/GCLK"]
  set pins [clock_pins [dict get $gate_sinks [$gate getName]]]
  dict set gate_offsets [$gate getName] [list $output \
    [expr {[mean_arrival $pins late] - [pin_late $output]}] \
    [expr {[mean_arrival $pins early] - [pin_early $output]}] $pins]
}

# Gates that launch into SRAM inputs, through up to four buffers or
# inverters, are balanced at the fast corner as well.
proc sram_launch_registers {} {
  set registers [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set frontier {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend frontier $net
      }
    }
    for {set depth 0} {$depth <= 4 && [llength $frontier]} {incr depth} {
      set next {}
      foreach net $frontier {
        foreach iterm [$net getITerms] {
          if {![$iterm isOutputSignal]} {
            continue
          }
          set cell [$iterm getInst]
          set master [$cell getMaster]
          if {[$master isSequential]} {
            dict set registers [$cell getName] 1
          } elseif {[regexp {_(buf|inv|dlygate)} [$master getName]]} {
            set input [$cell findITerm A]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
              lappend next [$input getNet]
            }
          }
        }
      }
      set frontier $next
    }
  }
  return $registers
}
set launch_registers [sram_launch_registers]
set fast_gates [dict create]
foreach gate $gates {
  foreach inst [dict get $gate_sinks [$gate getName]] {
    if {[dict exists $launch_registers [$inst getName]]} {
      dict set fast_gates [$gate getName] 1
      break
    }
  }
}
puts "clock tree: [dict size $fast_gates] gates launch into SRAM inputs and are balanced at both corners"

# A gate most of whose registers capture SRAM read data is aimed later by
# the capture lead. The SRAM's access takes most of the period at slow, and
# the SRAM clock may lead by no more than its window. The read data is
# followed through up to the given number of cells.
proc sram_capture_registers {depth} {
  set registers [dict create]
  set seen [dict create]
  set frontier {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend frontier [$iterm getNet]
      }
    }
  }
  for {set level 0} {$level < $depth && [llength $frontier]} {incr level} {
    set next {}
    foreach net $frontier {
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        set cell [$iterm getInst]
        set master [$cell getMaster]
        if {![$iterm isInputSignal] || [$master isBlock]} {
          continue
        }
        if {[$master isSequential]} {
          dict set registers [$cell getName] 1
          continue
        }
        foreach output [$cell getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return $registers
}
set capture_registers [sram_capture_registers $tree_capture_depth]
set gate_leads [dict create]
foreach gate $gates {
  set sinks [dict get $gate_sinks [$gate getName]]
  set captured 0
  foreach inst $sinks {
    incr captured [dict exists $capture_registers [$inst getName]]
  }
  if {$captured > [llength $sinks] / 2} {
    dict set gate_leads [$gate getName] $tree_capture_lead
  }
}
puts "clock tree: [dict size $gate_leads] gates capture SRAM read data and are aimed $tree_capture_lead ns late"

# Feeds that run through the pin channels route slower than the placement
# estimate, by about 0.1 ns on release 2.0's layout, so their gates are
# aimed early by that allowance.
foreach gate $far_gates {
  set lead [expr {[dict exists $gate_leads [$gate getName]] ? [dict get $gate_leads [$gate getName]] : 0.0}]
  dict set gate_leads [$gate getName] [expr {$lead - $tree_channel_allowance}]
}

# The mismatch of a gate's leaf mean against the ungated mean (and its
# lead), with its feed as it stands: the cost and the late and early
# mismatch. The lead at the fast corner scales with the means.
proc gate_mismatch {gate} {
  global gate_offsets target_late target_early fast_gates gate_leads
  lassign [dict get $gate_offsets [$gate getName]] output offset_late offset_early
  set lead 0.0
  if {[dict exists $gate_leads [$gate getName]]} {
    set lead [dict get $gate_leads [$gate getName]]
  }
  set late  [expr {[pin_late $output] + $offset_late - $target_late - $lead}]
  set early [expr {[pin_early $output] + $offset_early - $target_early - $lead * $target_early / $target_late}]
  set cost  [expr {abs($late)}]
  if {[dict exists $fast_gates [$gate getName]]} {
    set cost [expr {max($cost, 2.0 * abs($early))}]
  }
  return [list $cost $late $early]
}

# Tries every feed cell and keeps the cheapest. Returns the mismatch.
proc choose_feed {gate} {
  global feeds tree_delay_cells
  set feed [dict get $feeds [$gate getName]]
  set best ""
  set best_cost 1e9
  foreach name $tree_delay_cells {
    $feed swapMaster [[ord::get_db] findMaster $name]
    set cost [lindex [gate_mismatch $gate] 0]
    if {$cost < $best_cost} {
      set best $name
      set best_cost $cost
    }
  }
  $feed swapMaster [[ord::get_db] findMaster $best]
  return [gate_mismatch $gate]
}

# ---------------------------------------------------------------- early feeds
# A gate whose leaves come late even on the fastest feed cell moves to an
# early branch of its own from an early root, shared only with gates close
# by, within the fanout that the SRAM branches leave there.
foreach gate $gates {
  [dict get $feeds [$gate getName]] swapMaster [[ord::get_db] findMaster [lindex $tree_delay_cells 0]]
}
estimate_parasitics -placement
set lateness {}
foreach gate $gates {
  set late [lindex [gate_mismatch $gate] 1]
  if {$late > $tree_early_threshold} {
    lappend lateness [list $gate $late]
  }
}

# The latest gates go first. Where the early branches would not fit the
# fanout, the least late gate stays on its gate feed, since a branch
# shared over a wider span carries too much wire.
set early_gates [lmap entry [lsort -real -decreasing -index 1 $lateness] {lindex $entry 0}]
set free [expr {$tree_fanout * $tree_early_roots - [llength [dict get $tree_nets sram]]}]
set early_groups [feed_groups early $early_gates $tree_fanout $tree_early_span]
while {[dict size $early_groups] > $free} {
  set early_gates [lrange $early_gates 0 end-1]
  set early_groups [feed_groups early $early_gates $tree_fanout $tree_early_span]
}
set loads [lmap net $early_root_nets {expr {[llength [$net getITerms]] - 1}}]
dict for {name entry} $early_groups {
  set root 0
  while {[lindex $loads $root] >= $tree_fanout} {
    incr root
  }
  lset loads $root [expr {[lindex $loads $root] + 1}]
  set end [free_point [lindex $entry 0]]
  set nets [add_chain clock_$name [lindex $early_root_nets $root] $root_point $end \
    [expr {max($early_levels, [path_levels $root_point $end])}]]
  dict set branch_chains $name $nets
  dict lappend tree_nets branch {*}[lrange $nets 1 end]
  dict lappend tree_nets early [lindex $nets 0]
}
feed_gates $early_groups $branch_chains

# Gate feeds left without a gate are taken out.
set kept {}
foreach net [dict get $tree_nets gate] {
  if {[llength [$net getITerms]] > 1} {
    lappend kept $net
    continue
  }
  dict for {name nets} $branch_chains {
    if {[lindex $nets 0] ne $net} {
      continue
    }
    foreach chain_net $nets {
      set cell [[$chain_net getFirstOutput] getInst]
      set tree_cells [lsearch -all -inline -not -exact $tree_cells $cell]
      dict set tree_nets branch [lsearch -all -inline -not -exact [dict get $tree_nets branch] $chain_net]
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $chain_net
    }
    dict unset branch_chains $name
    break
  }
}
dict set tree_nets gate $kept
detailed_placement
puts "clock tree: [llength $early_gates] gates on [dict size $early_groups] early branches,\
  [expr {[llength $gates] - [llength $early_gates]}] on [llength $kept] gate feeds"
puts "clock tree: [assign_trunk_rule] more trunk nets with rule $cts_trunk_rule"
estimate_parasitics -placement

# ---------------------------------------------------------------- gate balance
# Feed cells are chosen gate by gate, and the round is repeated while the
# worst mismatch falls, since each choice loads its feed net a little.
set worst_before 1e9
for {set round 0} {$round < $tree_balance_rounds} {incr round} {
  set target_late  [mean_arrival $ungated_pins late]
  set target_early [mean_arrival $ungated_pins early]
  set worst 0.0
  foreach gate $gates {
    set worst [expr {max($worst, [lindex [choose_feed $gate] 0])}]
  }
  estimate_parasitics -placement
  puts [format "clock tree: gate round %d, worst mismatch %.3f ns" $round $worst]
  if {$worst >= $worst_before - 0.005} {
    break
  }
  set worst_before $worst
}
# A gate still early on the slowest feed cell gets a second one behind it,
# and both cells are then chosen together.
set trimmed {}
foreach gate $gates {
  lassign [gate_mismatch $gate] cost late
  if {$late > -$tree_balance_tolerance} {
    continue
  }
  set clock_pin [$gate findITerm CLK]
  set feed_net  [$clock_pin getNet]
  $clock_pin disconnect
  set net [add_tree_buffer "clock_trim_[llength $trimmed]" $tree_trim_cell [iterm_point $clock_pin] $feed_net]
  $clock_pin connect $net
  lappend trimmed [list $gate [lindex $tree_cells end]]
}
if {[llength $trimmed]} {
  detailed_placement
  estimate_parasitics -placement
  set target_late  [mean_arrival $ungated_pins late]
  set target_early [mean_arrival $ungated_pins early]
  foreach entry $trimmed {
    lassign $entry gate trim
    set best ""
    set best_cost 1e9
    foreach name $tree_delay_cells {
      $trim swapMaster [[ord::get_db] findMaster $name]
      set cost [lindex [choose_feed $gate] 0]
      if {$cost < $best_cost} {
        set best $name
        set best_cost $cost
      }
    }
    $trim swapMaster [[ord::get_db] findMaster $best]
    choose_feed $gate
  }
  estimate_parasitics -placement
}
puts "clock tree: [llength $trimmed] gates with a second feed cell"
puts "clock tree: [assign_trunk_rule] more trunk nets with rule $cts_trunk_rule"

foreach gate $gates {
  lassign [gate_mismatch $gate] cost late early
  puts [format "clock tree: gate %-64s %-22s late %+.3f early %+.3f%s" [$gate getName] \
    [[[dict get $feeds [$gate getName]] getMaster] getName] $late $early \
    [expr {[dict exists $fast_gates [$gate getName]] ? " (SRAM inputs)" : ""}]]
}
set_dont_touch [get_cells [lmap inst $tree_cells {$inst getName}]]
