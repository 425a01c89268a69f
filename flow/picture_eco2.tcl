# ============================================================================
# picture_eco2.tcl : ECO layout picture with the spares and nets of change 2
# ============================================================================

source [file dirname [file normalize [info script]]]/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# ---------------------------------------------------------------- change
# The used spare cells from the ledger, and the nets that the change created.
set cells {}
set stream [open $::env(PICTURE_LEDGER)]
gets $stream
while {[gets $stream line] >= 0} {
  set name [lindex [split $line "\t"] 0]
  if {[$block findInst $name] eq "NULL"} {
    error "picture: no cell $name in $::env(PICTURE_DEF)"
  }
  lappend cells $name
}
close $stream

set nets {}
set stream [open $::env(PICTURE_NETS)]
gets $stream
while {[gets $stream line] >= 0} {
  lassign [split $line "\t"] name class
  if {$class eq "new"} {
    lappend nets $name
  }
}
close $stream
if {![llength $cells] || ![llength $nets]} {
  error "picture: no cell or net of the change"
}

# ---------------------------------------------------------------- drawing
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 1.6}]
file delete $::env(PICTURE)

gui::show {
  foreach name $cells {
    gui::highlight_inst $name 4
  }
  foreach name $nets {
    gui::highlight_net $name 4
  }
  gui::clear_selections

  # other wiring hides the change at this scale
  save_image -resolution $resolution \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {Misc/Instances/Names false} \
    $::env(PICTURE)
} false

puts "picture: [llength $cells] spare cells and [llength $nets] new nets of the change in red"
if {![file exists $::env(PICTURE)]} {
  error "no picture written to $::env(PICTURE)"
}
