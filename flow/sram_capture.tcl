# ============================================================================
# sram_capture.tcl : read capture registers beside their SRAM pins
# ============================================================================

# The accumulator read takes 6.9 ns of the 7.69 ns cycle at slow, and its
# data goes straight into capture registers. Left to the placer, these
# follow their loads to the lane logic south of the stack, 650 um of wire
# from the read pins round the stack's edge. They are placed beside their
# pins, in rows along the pin edge, with their clock gate in their midst,
# and held there while the timing-driven placement moves the rest.
set capture_block [ord::get_db_block]
set capture_row   [[[lindex [$capture_block getRows] 0] getSite] getHeight]
set capture_cells {}
foreach sram [$capture_block getInsts] {
  if {[[$sram getMaster] getName] ni $capture_sram_masters} {
    continue
  }
  set sram_box [$sram getBBox]
  set count 0
  set gates [dict create]
  foreach iterm [$sram getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    set south [expr {[$pin_box yCenter] < [$sram_box yCenter]}]
    foreach load [[$iterm getNet] getITerms] {
      set flop [$load getInst]
      if {![[$flop getMaster] isSequential] || [[$load getMTerm] getName] ne "D"} {
        continue
      }
      set row [expr {$count % $capture_rows}]
      set x [expr {[$pin_box xCenter] - [[$flop getMaster] getWidth] / 2}]
      if {$south} {
        set y [expr {[$sram_box yMin] - [dbu $macro_halo_y] - ($row + 1) * $capture_row}]
      } else {
        set y [expr {[$sram_box yMax] + [dbu $macro_halo_y] + $row * $capture_row}]
      }
      $flop setLocation $x $y
      $flop setPlacementStatus LOCKED
      lappend capture_cells $flop
      incr count

      set clock_net [[$flop findITerm CLK] getNet]
      set driver [$clock_net getFirstOutput]
      if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq $clock_gate_cell} {
        dict lappend gates [$driver getInst] [list $x $y]
      }
    }
  }

  # Each gate at the centre of its registers, one row further out
  dict for {gate spots} $gates {
    set xs [lmap spot $spots {lindex $spot 0}]
    set ys [lmap spot $spots {lindex $spot 1}]
    set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
    if {$south} {
      set y [expr {[tcl::mathfunc::min {*}$ys] - $capture_row}]
    } else {
      set y [expr {[tcl::mathfunc::max {*}$ys] + $capture_row}]
    }
    $gate setLocation $x $y
    $gate setPlacementStatus LOCKED
    lappend capture_cells $gate
  }
  puts "capture: $count registers and [dict size $gates] gates by the pins of [$sram getName]"
}
if {![llength $capture_cells]} {
  error "capture: no read capture register found"
}
