# ============================================================================
# views.tcl : hand-off views of the routed block, one corner
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set_thread_count $thread_count

set corner    $::env(VIEW_CORNER)
set build_dir $::env(FLOW_BUILD)
set view_dir  $::env(VIEW_DIR)
set model_sdc $::env(VIEW_SDC)

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc um {units} {
  return [expr {double($units) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# ---------------------------------------------------------------- corner
# One corner a session, so that no view takes another corner's delays.
if {![dict exists $view_corners $corner]} {
  error "views: unknown corner $corner"
}
lassign [dict get $view_corners $corner] cell_corner sram_corner

# ---------------------------------------------------------------- design
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_$sram_corner.lib
}
read_db $build_dir/finish/$design_name.odb

# ---------------------------------------------------------------- parasitics
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $extraction_rules
write_spef $view_dir/${design_name}_$corner.spef
read_spef $view_dir/${design_name}_$corner.spef

# ---------------------------------------------------------------- timing model
# The model's SDC has no driving cells, which would else be counted into
# every arc of the clock ports.
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name ${design_name}_$corner -cell_name $design_name \
  $view_dir/${design_name}_$corner.lib

# ---------------------------------------------------------------- abstract blockage
proc layer_blockage {layer area} {
  set block [ord::get_db_block]
  set spacing [$layer getSpacing]
  set free [odb::newSetFromRect 0 0 0 0]
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $layer} {
          set free [odb::orSet $free [odb::newSetFromRect [expr {[$box xMin] - $spacing}] \
            [expr {[$box yMin] - $spacing}] [expr {[$box xMax] + $spacing}] [expr {[$box yMax] + $spacing}]]]
        }
      }
    }
  }
  return [odb::getRectangles [odb::subtractSet $area $free]]
}

# ---------------------------------------------------------------- netlist and abstract
# Written once, from the typical session.
if {$corner eq $view_abstract_corner} {
  write_verilog $view_dir/$design_name.v

  # The abstract blocks every layer that the block uses, less a spacing round
  # each pin. On Metal5 only the bands between the reserved tracks are
  # blocked, so the chip may route on those tracks. Each band is drawn at
  # minimum width for spacing, which the wires beside the tracks keep.
  set block    [ord::get_db_block]
  set tech     [[ord::get_db] getTech]
  set die      [$block getDieArea]
  set reserved [$tech findLayer $reserved_layer]

  set die_set [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  set period  [dbu [expr {$reserved_period * $track_pitch_y}]]
  set margin  [expr {[dbu $reserved_width] / 2 + [$reserved getSpacing]}]
  set bands   [odb::newSetFromRect 0 0 0 0]
  for {set y 0} {$y < [$die yMax]} {incr y $period} {
    set bands [odb::orSet $bands [odb::newSetFromRect [$die xMin] [expr {$y + $margin}] \
      [$die xMax] [expr {min([$die yMax], $y + $period - $margin)}]]]
  }

  set blockage {}
  foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    set layer [$tech findLayer $name]
    set area  [expr {$layer eq $reserved ? $bands : $die_set}]
    set rule  [expr {$layer eq $reserved ? " DESIGNRULEWIDTH [um [$layer getWidth]]" : ""}]
    lappend blockage "    LAYER $name$rule ;"
    foreach rect [layer_blockage $layer $area] {
      lappend blockage [format "      RECT %.3f %.3f %.3f %.3f ;" [um [$rect xMin]] [um [$rect yMin]] \
        [um [$rect xMax]] [um [$rect yMax]]]
    }
  }

  # The router's reserved track blockages are the chip's, so they stay out.
  foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
  }
  set lef_file $view_dir/$design_name.lef
  write_abstract_lef -bloat_occupied_layers $lef_file

  set channel [open $lef_file]
  set text [read $channel]
  close $channel
  set start [string first "\n  OBS\n" $text]
  set end   [string first "\nEND $design_name\n" $text]
  if {$start < 0 || $end < 0} {
    error "views: no obstruction section in $lef_file"
  }
  set abstract [string range $text 0 $start]
  append abstract "  OBS\n[join $blockage \n]\n  END[string range $text $end end]"
  set channel [open $lef_file w]
  puts -nonewline $channel $abstract
  close $channel
  puts "views: abstract with [llength $blockage] blockage lines"
}
