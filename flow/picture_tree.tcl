# ============================================================================
# picture_tree.tcl : upper levels of the clk tree over the floorplan
# ============================================================================

source [file dirname [file normalize [info script]]]/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# ---------------------------------------------------------------- tiers
# The tree builder names the nets of the clk tree clknet_LEVEL_..._clk from
# the root down, and clknet_leaf_..._clk at the leaves; the nets behind the
# gates carry the gate's net name instead. The SRAM clock buffers drive
# sram_clock_N_net. Each tier gets a fixed highlight colour of the viewer.
set tiers {
  {levels 0-3}  0 green   {clknet_0_clk clknet_1_*_clk clknet_2_*_clk clknet_3_*_clk}
  {levels 4-6}  1 yellow  {clknet_4_*_clk clknet_5_*_clk clknet_6_*_clk}
  {levels 7-10} 2 cyan    {clknet_7_*_clk clknet_8_*_clk clknet_9_*_clk clknet_10_*_clk}
  {SRAM clocks} 3 magenta {sram_clock_*_net}
}

set counts [dict create]
foreach net [$block getNets] {
  foreach {tier group colour patterns} $tiers {
    foreach pattern $patterns {
      if {[string match $pattern [$net getName]]} {
        dict incr counts $tier
        break
      }
    }
  }
}
foreach {tier group colour patterns} $tiers {
  if {![dict exists $counts $tier]} {
    error "no net of tier $tier in $::env(PICTURE_DEF)"
  }
}

# ---------------------------------------------------------------- drawing
set die        [$block getDieArea]
set dbu        [$block getDbUnitsPerMicron]
set die_width  [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set margin     40.0
set legend_y   [expr {$die_height + $margin}]
set area [list -$margin -$margin [expr {$die_width + $margin}] [expr {$legend_y + 2 * $margin}]]
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 1.6}]
file delete $::env(PICTURE)

gui::show {
  foreach {tier group colour patterns} $tiers {
    foreach pattern $patterns {
      select -type Net -name $pattern -highlight $group
    }
  }
  gui::clear_selections

  set label_x 0.0
  set label_step [expr {$die_width / 4.0}]
  foreach {tier group colour patterns} $tiers {
    add_label -position [list $label_x $legend_y] -anchor "bottom left" -size 12 \
      -color $colour "$tier  [dict get $counts $tier] nets"
    set label_x [expr {$label_x + $label_step}]
  }

  # Other wiring and the supplies hide the tree.
  save_image -area $area -resolution $resolution \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {Misc/Instances/Names false} \
    $::env(PICTURE)
} false

puts [format "%-12s %-8s %6s" tier colour nets]
foreach {tier group colour patterns} $tiers {
  puts [format "%-12s %-8s %6d" $tier $colour [dict get $counts $tier]]
}
if {![file exists $::env(PICTURE)]} {
  error "no picture written to $::env(PICTURE)"
}
