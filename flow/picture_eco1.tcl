# ============================================================================
# picture_eco1.tcl : ECO layout picture with the cells of change 1
# ============================================================================

source [file dirname [file normalize [info script]]]/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# ---------------------------------------------------------------- changed cells
# Cells that the ECO added carry eco1_ in their names; the new register's
# flops keep the names of the synthesis.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match {*eco1_*} $name] || [string match {u_regs.cfg_spike_min_pixels*} $name]} {
    lappend changed $name
  }
}
if {![llength $changed]} {
  error "no cell of the change in $::env(PICTURE_DEF)"
}

# ---------------------------------------------------------------- drawing
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 1.6}]
file delete $::env(PICTURE)

gui::show {
  foreach name $changed {
    gui::highlight_inst $name 4
  }
  gui::clear_selections

  # supply wiring hides the cells at this scale
  save_image -resolution $resolution \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {Misc/Instances/Names false} \
    $::env(PICTURE)
} false

puts "picture: [llength $changed] cells of the change in red"
if {![file exists $::env(PICTURE)]} {
  error "no picture written to $::env(PICTURE)"
}
