# ============================================================================
# picture_units.tcl : placement picture coloured by lane and shared logic
# ============================================================================

source [file dirname [file normalize [info script]]]/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# ---------------------------------------------------------------- units
# Highlight groups have fixed colours in the layout viewer. Shared logic takes
# magenta, so that a fourth lane falls on red; with fewer lanes the spare
# cells take red.
set group_colour {0 green 1 yellow 2 cyan 3 magenta 4 red}
set shared_group 3
set spare_group  4
set lane_groups  {0 1 2 4}

set shared_names {}
set spare_names  {}
set instance_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  incr instance_count
  if {[regexp {^g_lane\\\[([0-9]+)\\\]\.} $name -> lane]} {
    incr lane_instances($lane)
  } elseif {[string match spare_* $name] && $lane_count < 4} {
    lappend spare_names $name
  } else {
    lappend shared_names $name
  }
}
set lanes [lsort -integer [array names lane_instances]]
if {[llength $lanes] != $lane_count || $lane_count > [llength $lane_groups]} {
  error "found [llength $lanes] lanes in $::env(PICTURE_DEF), settings give $lane_count"
}

# ---------------------------------------------------------------- drawing
# The viewer only exists inside gui::show, and an error there ends the run
# instead of leaving an offscreen window waiting.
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
  # select takes a wildcard, not a regular expression, so each escape and
  # bracket around the lane index is matched by a single ?
  foreach lane $lanes {
    set group [lindex $lane_groups $lane]
    set selected [select -type Inst -name "g_lane??${lane}??.*" -highlight $group]
    if {$selected != $lane_instances($lane)} {
      error "lane $lane: select found $selected instances, the design has $lane_instances($lane)"
    }
  }
  foreach name $shared_names {
    gui::highlight_inst $name $shared_group
  }
  foreach name $spare_names {
    gui::highlight_inst $name $spare_group
  }
  gui::clear_selections

  set label_x 0.0
  set label_step [expr {$die_width / ([llength $lanes] + 1)}]
  foreach lane $lanes {
    set group [lindex $lane_groups $lane]
    add_label -position [list $label_x $legend_y] -anchor "bottom left" -size 24 \
      -color [dict get $group_colour $group] "lane $lane  $lane_instances($lane)"
    set label_x [expr {$label_x + $label_step}]
  }
  add_label -position [list $label_x $legend_y] -anchor "bottom left" -size 24 \
    -color [dict get $group_colour $shared_group] "shared  [llength $shared_names]"
  if {[llength $spare_names]} {
    set label_x [expr {$label_x + 0.6 * $label_step}]
    add_label -position [list $label_x $legend_y] -anchor "bottom left" -size 24 \
      -color [dict get $group_colour $spare_group] "spare  [llength $spare_names]"
  }

  # supply wiring hides the cells at this scale
  save_image -area $area -resolution $resolution \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} \
    $::env(PICTURE)
} false

# ---------------------------------------------------------------- legend
puts [format "%-6s %-8s %-8s %10s" group unit colour instances]
foreach lane $lanes {
  set group [lindex $lane_groups $lane]
  puts [format "%-6d %-8s %-8s %10d" $group "lane $lane" [dict get $group_colour $group] $lane_instances($lane)]
}
puts [format "%-6d %-8s %-8s %10d" $shared_group shared [dict get $group_colour $shared_group] [llength $shared_names]]
if {[llength $spare_names]} {
  puts [format "%-6d %-8s %-8s %10d" $spare_group spare [dict get $group_colour $spare_group] [llength $spare_names]]
}
puts [format "%-6s %-8s %-8s %10d" "" total "" $instance_count]

if {![file exists $::env(PICTURE)]} {
  error "no picture written to $::env(PICTURE)"
}
