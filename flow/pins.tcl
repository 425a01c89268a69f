# ============================================================================
# pins.tcl : port placement from the committed pin order
# ============================================================================

source $flow_dir/pin_order.tcl

set die_w [um [[$block getDieArea] xMax]]
set die_h [um [[$block getDieArea] yMax]]

proc snap {value pitch} {
  return [expr {$pitch * round($value / $pitch)}]
}

# Placed pins are also listed, edge and centre, as the pin order's view.
set pin_list {}

proc place_row {pins edge x y dx dy layer size} {
  global pin_list
  foreach pin $pins {
    place_pin -pin_name $pin -layer $layer -location [list $x $y] -pin_size $size
    lappend pin_list [format "%-16s %-6s %-7s %9.2f %9.2f" $pin $edge $layer $x $y]
    set x [expr {$x + $dx}]
    set y [expr {$y + $dy}]
  }
}

# ---------------------------------------------------------------- south edge
set y [expr {[lindex $pin_size_south 1] / 2.0}]
set x [snap $input_bus_start $track_pitch_x]
place_row $input_bus_pins south $x $y $pin_pitch_south 0 $pin_layer_south $pin_size_south

set length [expr {([llength $output_bus_pins] - 1) * $pin_pitch_south}]
set x [snap [expr {$die_w - $output_bus_margin - $length}] $track_pitch_x]
place_row $output_bus_pins south $x $y $pin_pitch_south 0 $pin_layer_south $pin_size_south

# ---------------------------------------------------------------- west edge
set x [expr {[lindex $pin_size_west 0] / 2.0}]
foreach {group start} $west_group_start {
  set y [snap [expr {$start * $die_h}] $track_pitch_y]
  place_row [set ${group}_pins] west $x $y 0 $pin_pitch_west $pin_layer_west $pin_size_west
}

file mkdir $build_dir/floorplan
set file [open $build_dir/floorplan/pin_order.txt w]
puts $file [join $pin_list \n]
close $file

# ---------------------------------------------------------------- every port placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] is not in the pin order"
  }
}
