# ============================================================================
# macros.tcl : SRAM stacks per lane, reference memory, keep-outs
# ============================================================================

# ---------------------------------------------------------------- find SRAMs
source $flow_dir/sram_roles.tcl

set srams [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set key [list [sram_role $inst] [sram_lane $inst]]
  if {[dict exists $srams $key]} {
    error "two SRAMs for [join $key { lane }]"
  }
  dict set srams $key $inst
}
if {[dict size $srams] != 4 * $lane_count + 1} {
  error "found [dict size $srams] SRAMs, expected [expr {4 * $lane_count + 1}]"
}

# ---------------------------------------------------------------- row and site grid
set core      [$block getCoreArea]
set core_lx   [um [$core xMin]]
set core_ly   [um [$core yMin]]
set core_ux   [um [$core xMax]]
set core_uy   [um [$core yMax]]
set column_w  [expr {($core_ux - $core_lx) / $lane_count}]

proc row_floor {y} {
  global core_ly row_height
  return [expr {$core_ly + $row_height * floor(($y - $core_ly) / $row_height + 1e-6)}]
}

proc site_round {x} {
  global core_lx site_width
  return [expr {$core_lx + $site_width * round(($x - $core_lx) / $site_width)}]
}

proc place_sram {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
}

proc sram_height {inst} {
  return [um [[$inst getMaster] getHeight]]
}

proc sram_width {inst} {
  return [um [[$inst getMaster] getWidth]]
}

# ---------------------------------------------------------------- lane stacks
# From the north edge: accumulator (pins south) and window (pins north) face
# each other across the first channel, ping (pins south) and pong (pins north)
# across the second. Pin edges lie on row boundaries.
set channel [expr {$row_height * round($pin_channel / $row_height)}]
set stack_bottom {}
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set accumulator [dict get $srams [list accumulator $lane]]
  set window      [dict get $srams [list window $lane]]
  set ping        [dict get $srams [list ping $lane]]
  set pong        [dict get $srams [list pong $lane]]

  set x [site_round [expr {$core_lx + ($lane + 0.5) * $column_w - [sram_width $accumulator] / 2.0}]]

  set accumulator_y [row_floor [expr {$core_uy - [sram_height $accumulator]}]]
  set window_top    [expr {$accumulator_y - $channel}]
  set window_y      [expr {$window_top - [sram_height $window]}]
  set ping_y        [row_floor [expr {$window_y - $stack_gap - [sram_height $ping]}]]
  set pong_top      [expr {$ping_y - $channel}]
  set pong_y        [expr {$pong_top - [sram_height $pong]}]

  place_sram $accumulator $x $accumulator_y R0
  place_sram $window      $x $window_y      MX
  place_sram $ping        $x $ping_y        R0
  place_sram $pong        $x $pong_y        MX
  lappend stack_bottom $pong_y

  # stack gap between window and ping
  odb::dbBlockage_create $block [dbu $x] [dbu [expr {$ping_y + [sram_height $ping]}]] \
    [dbu [expr {$x + [sram_width $ping]}]] [dbu $window_y]
}

# ---------------------------------------------------------------- reference
# Under the centre lane's stack, pins south towards the lane logic.
set centre    [expr {$lane_count / 2}]
set reference [dict get $srams [list reference {}]]
set pong      [dict get $srams [list pong $centre]]
set x [um [[$pong getBBox] xMin]]
set y [row_floor [expr {[lindex $stack_bottom $centre] - $reference_gap - [sram_height $reference]}]]
place_sram $reference $x $y R0
odb::dbBlockage_create $block [dbu $x] [dbu [expr {$y + [sram_height $reference]}]] \
  [dbu [expr {$x + [sram_width $reference]}]] [dbu [lindex $stack_bottom $centre]]

# ---------------------------------------------------------------- rows
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y
