# ============================================================================
# eco2_finish.tcl : change 2 routes, checks, extraction and views
# ============================================================================

source [file dirname [file normalize [info script]]]/setup.tcl
source $flow_dir/eco2_settings.tcl

set edit_dir  $build_dir/edit
set route_dir $build_dir/route
set final_dir $build_dir/eco
file mkdir $final_dir
read_db $edit_dir/$design_name.odb

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set log   [open $final_dir/eco.rpt w]

proc note {text} {
  puts $text
  puts $::log $text
  flush $::log
}

# ---------------------------------------------------------------- changed nets
set stream [open $edit_dir/changed_nets.tsv]
set changed {}
set classes [dict create]
set lengths [dict create]
gets $stream
while {[gets $stream line] >= 0} {
  lassign [split $line "\t"] name class length
  lappend changed $name
  dict set classes $name $class
  dict set lengths $name $length
}
close $stream

# ---------------------------------------------------------------- routes
# The routing session's DEF holds the changed nets' wires alone. Each net's
# ROUTED and NEW paths are encoded into the edited database as they stand:
# layer, points with their extensions, vias and rectangles.
proc def_entries {file names} {
  set wanted [dict create]
  foreach name $names {
    dict set wanted $name 1
  }
  set stream [open $file]
  set entries [dict create]
  set inside 0
  set current ""
  while {[gets $stream line] >= 0} {
    if {!$inside} {
      set inside [regexp {^NETS [0-9]+ ;} $line]
      continue
    }
    if {$line eq "END NETS"} {
      break
    }
    if {[regexp {^\s*- (\S+)} $line -> name]} {
      set current [expr {[dict exists $wanted $name] ? $name : ""}]
      if {$current ne ""} {
        dict set entries $current $line
      }
    } elseif {$current ne ""} {
      dict append entries $current " $line"
    }
  }
  close $stream
  return $entries
}

proc encode_routes {net text} {
  set tech [[ord::get_db] getTech]
  set block [ord::get_db_block]
  set start [string first "+ ROUTED" $text]
  if {$start < 0} {
    return 0
  }
  set words [regexp -all -inline {\S+} [string range $text [expr {$start + 8}] end]]
  if {[lindex $words end] eq ";"} {
    set words [lrange $words 0 end-1]
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set index 0
  set count [llength $words]
  set new_path 1
  set x ""
  set y ""
  while {$index < $count} {
    set word [lindex $words $index]
    if {$new_path} {
      set layer [$tech findLayer $word]
      if {$layer eq "NULL"} {
        error "eco: [$net getName] names no layer $word"
      }
      $encoder newPath $layer ROUTED
      set new_path 0
      incr index
      continue
    }
    switch -- $word {
      NEW {
        set new_path 1
        incr index
      }
      ( {
        set close [lsearch -start $index -exact $words )]
        set point [lrange $words [expr {$index + 1}] [expr {$close - 1}]]
        if {[lindex $point 0] ne "*"} {
          set x [lindex $point 0]
        }
        if {[lindex $point 1] ne "*"} {
          set y [lindex $point 1]
        }
        if {[llength $point] == 3} {
          $encoder addPoint $x $y [lindex $point 2]
        } elseif {[llength $point] == 2} {
          $encoder addPoint $x $y
        } else {
          error "eco: [$net getName] has a point {$point}"
        }
        set index [expr {$close + 1}]
      }
      RECT {
        set box [lrange $words [expr {$index + 2}] [expr {$index + 5}]]
        if {[lindex $words [expr {$index + 1}]] ne "(" || [lindex $words [expr {$index + 6}]] ne ")"} {
          error "eco: [$net getName] has a malformed rectangle"
        }
        $encoder addRect {*}$box
        incr index 7
      }
      TAPER - VIRTUAL - MASK - STYLE - TAPERRULE - SHAPE {
        error "eco: [$net getName] uses $word, which this import does not read"
      }
      default {
        set via [$tech findVia $word]
        if {$via ne "NULL"} {
          $encoder addTechVia $via
        } else {
          set via [$block findVia $word]
          if {$via eq "NULL"} {
            error "eco: [$net getName] names no via $word"
          }
          $encoder addVia $via
        }
        incr index
      }
    }
  }
  $encoder end
  return 1
}

set entries [def_entries $route_dir/$design_name.def $changed]
set routed 0
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL" || ![dict exists $entries $name]} {
    error "eco: changed net $name is missing"
  }
  if {[$net getWire] ne "NULL"} {
    error "eco: changed net $name still has a wire"
  }
  if {[encode_routes $net [dict get $entries $name]]} {
    incr routed
  } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    error "eco: changed net $name has pins but no route"
  }
}
note "eco: [llength $changed] changed nets, $routed routed, [expr {[llength $changed] - $routed}] left with one pin"

# Routed length of each changed net against its length before, by class.
set stream [open $final_dir/changed_nets.rpt w]
puts $stream [format "%-48s %-9s %5s %10s %10s" net class pins "before um" "after um"]
set totals [dict create]
foreach class {new existing tie} {
  dict set totals $class {0 0.0 0.0}
}
foreach name $changed {
  set net  [$block findNet $name]
  set wire [$net getWire]
  set after [expr {$wire eq "NULL" ? 0.0 : [um [$wire getLength]]}]
  set class [dict get $classes $name]
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  puts $stream [format "%-48s %-9s %5d %10.1f %10.1f" $name $class $pins [dict get $lengths $name] $after]
  lassign [dict get $totals $class] count before_sum after_sum
  dict set totals $class [list [incr count] [expr {$before_sum + [dict get $lengths $name]}] [expr {$after_sum + $after}]]
}
close $stream
dict for {class sums} $totals {
  lassign $sums count before_sum after_sum
  note [format "eco: %3d %-8s nets, routed %9.1f um, before %9.1f um" $count $class $after_sum $before_sum]
}

# ---------------------------------------------------------------- checks
# The router's check of the whole layout; its report lists each marker.
detailed_route -check_only -output_drc $final_dir/drc.rpt
set stream [open $final_dir/drc.rpt]
set drc_count [regexp -all -line {^\s*violation type} [read $stream]]
close $stream
set wiring_faults [check_wiring]
set antenna_count [check_antennas -report_file $final_dir/antenna.rpt]
note "eco: router markers $drc_count, wiring faults $wiring_faults, antenna violations $antenna_count"

# ---------------------------------------------------------------- database
set ::clock_tree_built 1
setup_timing
set_propagated_clock [all_clocks]
write_db      $final_dir/$design_name.odb
write_def     $final_dir/$design_name.def
write_verilog $final_dir/$design_name.v

# ---------------------------------------------------------------- extraction
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $extraction_rules
write_corner_spef $final_dir/$design_name
read_corner_spef $final_dir/$design_name

# ---------------------------------------------------------------- report
report_stage eco
foreach corner {slow fast} {
  note [format "eco: %-4s setup %7.3f ns  hold %7.3f ns" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
note [format "eco: slew %d  capacitance %d  fanout %d" [sta::max_slew_violation_count] \
  [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
close $log
