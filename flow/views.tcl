# ============================================================================
# views.tcl : hand-off views of the final layout
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

set task      $::env(VIEW_TASK)
set database  $::env(VIEW_DATABASE)
set view_dir  $::env(VIEW_DIR)

# ---------------------------------------------------------------- views
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}

# Each corner's cell views come from the folder that holds the flow's own.
proc read_corner_liberty {corner args} {
  global view_corners cell_lib_slow sram_dir sram_masters
  if {![dict exists $view_corners $corner]} {
    error "views: unknown corner $corner"
  }
  lassign [dict get $view_corners $corner] cell_corner sram_corner
  read_liberty {*}$args [file dirname $cell_lib_slow]/sg13g2_stdcell_$cell_corner.lib
  foreach master $sram_masters {
    read_liberty {*}$args $sram_dir/lib/${master}_$sram_corner.lib
  }
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc um {units} {
  return [expr {double($units) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {file text} {
  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
}

if {$task ni {timing constraints abstract}} {
  error "views: unknown task $task"
}

# ================================================================ timing model
# One corner a session, so that no model takes another corner's delays. The
# parasitics are the final stage's own extraction of the corner, read as
# they are.
if {$task eq "timing"} {
  set corner   $::env(VIEW_CORNER)
  set spef_dir $::env(VIEW_SPEF_DIR)
  read_corner_liberty $corner
  read_db $database
  read_spef $spef_dir/${design_name}_$corner.spef

  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  report_clock_latency -digits 3
  write_timing_model -library_name ${design_name}_$corner -cell_name $design_name \
    $view_dir/${design_name}_$corner.lib

  # The port budgets count from the mean clock arrival at the registers,
  # which the model does not hold: the chip aligns the neighbours to it.
  set lines [list "# mean clock arrival at the registers in ns, $corner corner"]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    lappend lines [format "%-6s %.4f" $name [mean_clock_arrival $name]]
  }
  write_text $view_dir/${design_name}_${corner}_arrival.txt "[join $lines \n]\n"
}

# ================================================================ stand-alone constraints
# The port budgets count from the mean clock arrival, which the constraints
# find with sign-off's clock-arrival procedures, which they source. Outside
# the project their result is written in: the reference pin that they pick
# with the slow and fast corners loaded.
if {$task eq "constraints"} {
  set mode     $::env(VIEW_MODE)
  set source   $::env(VIEW_MODE_SDC)
  set spef_dir $::env(VIEW_SPEF_DIR)

  define_corners slow fast
  read_corner_liberty slow -corner slow
  read_corner_liberty fast -corner fast
  read_db $database
  read_spef -corner slow $spef_dir/${design_name}_slow.spef
  read_spef -corner fast $spef_dir/${design_name}_fast.spef

  set ::clock_tree_built 1
  read_sdc $source
  set_propagated_clock [all_clocks]

  set text [read_text $source]
  regsub -all -line {^\s*source\s+\S*/signoff/sdc\.tcl\s*$} $text \
    "# The reference pins below stand in for the mean clock arrival." text

  set calls [regexp -all -inline {\[at_mean_arrival\s+\w+\]} $text]
  foreach call [lsort -unique $calls] {
    regexp {\[at_mean_arrival\s+(\w+)\]} $call -> clock
    set words [at_mean_arrival $clock]
    if {[lsearch -exact $words -reference_pin] < 0} {
      error "views: no reference pin for clock $clock"
    }
    set pin [get_full_name [lindex $words end]]
    puts "views: $mode clock $clock reference pin $pin"
    set text [string map [list $call "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"] $text]
  }
  if {[regexp {at_mean_arrival|mean_clock_arrival} $text]} {
    error "views: $source calls the clock-arrival procedures in a form that is not replaced"
  }

  set banner "# [string repeat = 76]"
  set header [list $banner \
    "# $mode.sdc : stand-alone $mode mode constraints of $design_name" \
    $banner "" \
    "# Written from [file tail $source] on the final layout, whose mean clock" \
    "# arrival gave the reference pins." ""]
  set body [regsub {^(#[^\n]*\n)+\n?} $text ""]
  write_text $view_dir/$mode.sdc "[join $header \n]\n$body"
}

# ================================================================ netlists and abstract
if {$task eq "abstract"} {
  read_db $database
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]

  # ---------------------------------------------------------------- netlists
  # The netlist for LVS keeps every cell and its supply pins. The one for
  # simulation leaves out the fill cells, which have no function.
  write_verilog -include_pwr_gnd $view_dir/${design_name}_lvs.v
  write_verilog -remove_cells $fill_cells $view_dir/$design_name.v

  # ---------------------------------------------------------------- blockage
  # Metal1 to Metal4 and TopMetal1 are blocked over the die, less the pins
  # and a spacing round each. Metal5 is blocked in bands between the
  # reserved tracks, each band a spacing away from a minimum-width wire on
  # the track. The bands keep the minimum-width spacing rule, so that the
  # chip's wire on the track may stand next to the block's wires.
  set die     [$block getDieArea]
  set die_set [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

  set reserved [$tech findLayer $reserved_layer]
  set pitch    [dbu $track_pitch_y]
  set period   [expr {$reserved_period * $pitch}]
  set origin   [expr {[$die yMin] + [$reserved getOffset]}]
  set margin   [expr {[dbu $reserved_width] / 2 + [$reserved getSpacing]}]
  set bands    [odb::newSetFromRect 0 0 0 0]
  for {set track $origin} {$track < [$die yMax]} {incr track $period} {
    set low  [expr {$track + $margin}]
    set high [expr {min([$die yMax], $track + $period - $margin)}]
    if {$high > $low} {
      set bands [odb::orSet $bands [odb::newSetFromRect [$die xMin] $low [$die xMax] $high]]
    }
  }

  set lines {}
  foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    set layer [$tech findLayer $name]
    set area  $die_set
    set rule  ""
    if {$layer eq $reserved} {
      set area $bands
      set rule " DESIGNRULEWIDTH [format %.3f [um [$layer getWidth]]]"
    }
    set spacing [$layer getSpacing]
    foreach bterm [$block getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[$box getTechLayer] ne $layer} {
            continue
          }
          set keep [odb::newSetFromRect [expr {[$box xMin] - $spacing}] [expr {[$box yMin] - $spacing}] \
            [expr {[$box xMax] + $spacing}] [expr {[$box yMax] + $spacing}]]
          set area [odb::subtractSet $area $keep]
        }
      }
    }
    lappend lines "    LAYER $name$rule ;"
    foreach rect [odb::getRectangles $area] {
      lappend lines [format "      RECT %.3f %.3f %.3f %.3f ;" [um [$rect xMin]] [um [$rect yMin]] \
        [um [$rect xMax]] [um [$rect yMax]]]
    }
  }

  # ---------------------------------------------------------------- abstract
  # The abstract's pins, supply straps and antenna figures are kept, and its
  # obstructions are replaced by the blockage above.
  set lef_file $view_dir/$design_name.lef
  write_abstract_lef -bloat_occupied_layers $lef_file
  set text  [read_text $lef_file]
  set start [string first "\n  OBS\n" $text]
  set end   [string first "\nEND $design_name\n" $text]
  if {$start < 0 || $end < 0} {
    error "views: no obstruction section in $lef_file"
  }
  set text "[string range $text 0 $start]  OBS\n[join $lines \n]\n  END[string range $text $end end]"
  write_text $lef_file $text
  puts "views: abstract $lef_file with [llength $lines] obstruction lines"
}
