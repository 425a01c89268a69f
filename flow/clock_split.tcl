# ============================================================================
# clock_split.tcl : heavy upper-tree nets shared with a copy of the driver
# ============================================================================

# The tree builder leaves a few upper nets with their loads 500 um and more
# apart, and once routed these carried 0.28 to 0.30 pF at slow against the
# 0.25 pF bound. Routed capacitance came out up to 1.46 times the placement
# estimate. Each upper net whose estimate is above the split bound has its
# loads cut in two along the longer side of their box, and the far half is
# driven by a copy of the driver, placed beside it on the same input net.
# Driver and copy take the next smaller size where there is one: each then
# drives half the load with half the strength, so that the branch keeps its
# delay and the input net its load. A copy of the same size made the split
# branches up to 0.12 ns early and the routed skew 0.46 ns.
proc split_tree_cell {inst} {
  global cts_buffers clock_gate_cell
  set master [[$inst getMaster] getName]
  return [expr {$master in $cts_buffers || $master eq $clock_gate_cell}]
}

# The caller sets the parasitics: the placement estimate after the tree
# builder, global routes once the SRAM clocks are in. The copies are
# numbered on from those of an earlier call.
set split_count 0

proc split_heavy_nets {bound} {
  global cts_buffers clock_split_sizes split_count
  set split_block  [ord::get_db_block]
  set split_corner [sta::find_corner slow]
  set heavy {}
  foreach net [$split_block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $cts_buffers} {
      continue
    }
    set loads {}
    set upper 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
        set upper [expr {$upper || [split_tree_cell [$iterm getInst]]}]
      }
    }
    set capacitance [expr {[[sta::find_net [$net getName]] capacitance $split_corner max] * 1e12}]
    if {$upper && [llength $loads] > 1 && $capacitance > $bound} {
      lappend heavy [list $net $driver $loads $capacitance]
    }
  }

  set split_before $split_count
  foreach entry $heavy {
    lassign $entry net driver loads capacitance
    set points {}
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      lappend points [list $iterm $x $y]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set points [lsort -integer -index $axis $points]
    set far [lrange $points [expr {[llength $points] / 2}] end]

    # Copy beside the driver
    set original [$driver getInst]
    set master_name [[$original getMaster] getName]
    if {[dict exists $clock_split_sizes $master_name]} {
      $original swapMaster [[ord::get_db] findMaster [dict get $clock_split_sizes $master_name]]
    }
    set copy [odb::dbInst_create $split_block [$original getMaster] clock_split_$split_count]
    set copy_net [odb::dbNet_create $split_block clknet_split_$split_count]
    $copy_net setSigType CLOCK
    lassign [$original getLocation] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    foreach iterm [$original getITerms] {
      set net_of [$iterm getNet]
      if {$net_of eq "NULL" || [$net_of getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal]} {
        [$copy findITerm $pin] connect $net_of
      } else {
        [$copy findITerm $pin] connect $copy_net
      }
    }
    foreach point $far {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $copy_net
    }
    puts [format "split: %s (%.3f pF estimated, %d loads) shared with %s" [$net getName] $capacitance [llength $loads] [$copy getName]]
    incr split_count
  }
  global_connect
  puts "split: [expr {$split_count - $split_before}] upper nets above $bound pF shared with a copy of their driver"
  return [expr {$split_count - $split_before}]
}
