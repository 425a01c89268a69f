# ============================================================================
# pdn.tcl : power grid with jogged rail stacks and SRAM straps
# ============================================================================

source [file dirname [file normalize [info script]]]/setup.tcl
load_stage floorplan

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [$db getTech]

# ---------------------------------------------------------------- supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- rails
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins

# ---------------------------------------------------------------- SRAM grids
# Metal5 straps cross each SRAM's Metal4 supply pins. Each strap is centred
# between two reserved tracks, so the offset (to the strap's centre line) is
# set per instance.
set band   [expr {$reserved_period * $track_pitch_y}]
set index  0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set y0     [um [[$inst getBBox] yMin]]
  set centre [expr {$band * ceil($y0 / $band) + $band / 2.0}]
  set offset [expr {$centre - $y0}]
  regsub -all {[][\\.*+?(){}|^$]} [$inst getName] {\\&} pattern
  define_pdn_grid -macro -name sram_$index -instances [list "^$pattern\$"] -grid_over_boundary
  add_pdn_stripe -grid sram_$index -layer $macro_strap_layer -width $macro_strap_width \
    -pitch $macro_strap_pitch -offset $offset \
    -spacing [expr {$macro_strap_pitch / 2.0 - $macro_strap_width}]
  add_pdn_connect -grid sram_$index -layers [list Metal4 $macro_strap_layer]
  incr index
}

pdngen

# ---------------------------------------------------------------- supply straps
# The TopMetal1 straps are the block's supply pins and run the die's full
# height. They are drawn here, not by the grid generator, which removes
# straps that it does not connect itself.
set core   [$block getCoreArea]
set die    [$block getDieArea]
set strap_layer_db [$tech findLayer $strap_layer]
set straps {}
set nets   {VSS VDD}
set x      [expr {[um [$core xMin]] + $strap_offset}]
set index  0
while {$x + $strap_width / 2.0 < [um [$core xMax]]} {
  set net_name [lindex $nets [expr {$index % 2}]]
  set net      [$block findNet $net_name]
  set x0 [dbu [expr {$x - $strap_width / 2.0}]]
  set x1 [dbu [expr {$x + $strap_width / 2.0}]]
  odb::dbSBox_create [odb::dbSWire_create $net ROUTED] $strap_layer_db \
    $x0 [$die yMin] $x1 [$die yMax] STRIPE
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    $bterm setSpecial
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $strap_layer_db $x0 [$die yMin] $x1 [$die yMax]
  $pin setPlacementStatus FIRM
  lappend straps [list $net_name [dbu $x]]
  set x [expr {$x + $strap_pitch / 2.0}]
  incr index
}

# ---------------------------------------------------------------- reserved tracks
# Blockages on the chip's Metal5 tracks keep off-track router shapes away.
# The grid generator drops its straps under such blockages, so they follow it.
set layer  [$tech findLayer $reserved_layer]
set period [dbu [expr {$reserved_period * $track_pitch_y}]]
set half   [expr {[dbu $reserved_width] / 2}]
set die    [$block getDieArea]
for {set y 0} {$y <= [$die yMax]} {incr y $period} {
  odb::dbObstruction_create $block $layer [$die xMin] [expr {max(0, $y - $half)}] \
    [$die xMax] [expr {min([$die yMax], $y + $half)}]
}

# ---------------------------------------------------------------- stack vias
proc cut_via {name lower cut upper columns cut_size spacing lower_enclosure upper_enclosure} {
  set tech   [[ord::get_db] getTech]
  set params [odb::dbViaParams]
  $params setBottomLayer [$tech findLayer $lower]
  $params setCutLayer    [$tech findLayer $cut]
  $params setTopLayer    [$tech findLayer $upper]
  $params setXCutSize    [dbu $cut_size]
  $params setYCutSize    [dbu $cut_size]
  $params setXCutSpacing [dbu $spacing]
  $params setYCutSpacing [dbu $spacing]
  $params setXBottomEnclosure [dbu [lindex $lower_enclosure 0]]
  $params setYBottomEnclosure [dbu [lindex $lower_enclosure 1]]
  $params setXTopEnclosure    [dbu [lindex $upper_enclosure 0]]
  $params setYTopEnclosure    [dbu [lindex $upper_enclosure 1]]
  $params setNumCutRows 1
  $params setNumCutCols $columns
  set via [odb::dbVia_create [ord::get_db_block] $name]
  $via setViaParams $params
  return $via
}

set rail_vias [list \
  [cut_via stack_via1 Metal1 Via1 Metal2 $stack_cut_columns 0.19 0.29 {0.05 0.01} {0.05 0.005}] \
  [cut_via stack_via2 Metal2 Via2 Metal3 $stack_cut_columns 0.19 0.29 {0.05 0.005} {0.05 0.005}] \
  [cut_via stack_via3 Metal3 Via3 Metal4 $stack_cut_columns 0.19 0.29 {0.05 0.005} {0.05 0.005}]]
set band_vias [list \
  [cut_via stack_via4 Metal4 Via4 Metal5 $stack_cut_columns 0.19 0.29 {0.05 0.005} {0.05 0.005}] \
  [cut_via stack_topvia1 Metal5 TopVia1 TopMetal1 $stack_top_columns 0.42 0.42 {0.1 0.1} {0.42 0.42}]]

# ---------------------------------------------------------------- jogged stacks
# Via1 to Via3 sit on the rail. A Metal4 pad runs to the middle of the
# nearest free Metal5 band, where Via4 and TopVia1 land, so no stack touches
# a reserved track. A row is 9 tracks, so the jog is 0, 1 or 2 tracks.
set metal4    [$tech findLayer Metal4]
set band_dbu  [dbu $band]
set pad_half  [expr {[[[lindex $rail_vias 2] getBBox] dx] / 2}]
set pad_end   [dbu 0.10]
set stacks    0
set sram_vias 0
set top_via   [lindex $band_vias 1]
set top_half  [expr {[[$top_via getBBox] dx] / 2}]
foreach net_name {VDD VSS} {
  set net   [$block findNet $net_name]
  set rails {}
  set sram_straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq "Metal1" && [$box getWireShapeType] eq "FOLLOWPIN"} {
        lappend rails [list [$box xMin] [$box xMax] [$box yCenter]]
      } elseif {$layer eq $macro_strap_layer} {
        lappend sram_straps [list [$box xMin] [$box xMax] [$box yCenter]]
      }
    }
  }
  set wire [odb::dbSWire_create $net ROUTED]
  foreach strap $straps {
    lassign $strap strap_net x
    if {$strap_net ne $net_name} {
      continue
    }
    foreach rail $rails {
      lassign $rail rail_x0 rail_x1 y
      if {$x - $pad_half < $rail_x0 || $x + $pad_half > $rail_x1} {
        continue
      }
      set centre [expr {$band_dbu * ($y / $band_dbu) + $band_dbu / 2}]
      foreach via $rail_vias {
        odb::dbSBox_create $wire $via $x $y STRIPE
      }
      odb::dbSBox_create $wire $metal4 [expr {$x - $pad_half}] [expr {min($y, $centre) - $pad_end}] \
        [expr {$x + $pad_half}] [expr {max($y, $centre) + $pad_end}] STRIPE
      foreach via $band_vias {
        odb::dbSBox_create $wire $via $x $centre STRIPE
      }
      incr stacks
    }
    foreach sram_strap $sram_straps {
      lassign $sram_strap strap_x0 strap_x1 y
      if {$x - $top_half < $strap_x0 || $x + $top_half > $strap_x1} {
        continue
      }
      odb::dbSBox_create $wire $top_via $x $y STRIPE
      incr sram_vias
    }
  }
}
puts "grid: $sram_vias SRAM strap vias"
puts "grid: $stacks jogged rail stacks"

# ---------------------------------------------------------------- checks
check_power_grid -net VDD
check_power_grid -net VSS
save_stage grid
