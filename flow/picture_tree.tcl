# ============================================================================
# picture_tree.tcl : upper clock tree over the floorplan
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
# Net name patterns of the designed tree (flow/clock_tree.tcl), each in a
# fixed highlight colour of the layout viewer.
set tiers {
  trunk   0 green   {clock_trunk_* clock_early_root*}
  region  1 yellow  {clock_region_*}
  tap     2 cyan    {clock_tap_*}
  sram    3 magenta {clock_sram_* sram_clock_*}
  gate    4 red     {clock_gate_* clock_early_* clock_feed_* clock_trim_*}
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
    error "no $tier net of the designed tree in $::env(PICTURE_DEF)"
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
  set label_step [expr {$die_width / 5.0}]
  foreach {tier group colour patterns} $tiers {
    add_label -position [list $label_x $legend_y] -anchor "bottom left" -size 24 \
      -color $colour "$tier  [dict get $counts $tier]"
    set label_x [expr {$label_x + $label_step}]
  }

  # Other signal wiring and the supplies hide the tree.
  save_image -area $area -resolution $resolution \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {Misc/Instances/Names false} \
    $::env(PICTURE)
} false

puts [format "%-8s %-8s %6s" tier colour nets]
foreach {tier group colour patterns} $tiers {
  puts [format "%-8s %-8s %6d" $tier $colour [dict get $counts $tier]]
}
if {![file exists $::env(PICTURE)]} {
  error "no picture written to $::env(PICTURE)"
}
