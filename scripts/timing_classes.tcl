# ============================================================================
# timing_classes.tcl : endpoints under a slack bound, by class and unit
# ============================================================================

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl

proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set database [setting CLASSES_DB     build/coadd/eco/coadd.odb]
set spef     [setting CLASSES_SPEF   build/coadd/signoff/parasitics/slow_1p08V_125C.spef]
set sdc      [setting CLASSES_SDC    $root/constraints/func.sdc]
set corner   [setting CLASSES_CORNER slow]
set delay    [setting CLASSES_DELAY  max]
set bound    [setting CLASSES_BOUND  0.10]
set report   [setting CLASSES_REPORT build/coadd/timing_classes.tsv]

# ---------------------------------------------------------------- views
# A flow stage (CLASSES_STAGE) is read as the flow reads it, with both
# corners and estimated wires. Otherwise one corner with extracted wires.
set stage [setting CLASSES_STAGE ""]
set corner_flags {}
if {$stage ne ""} {
  source $root/flow/setup.tcl
  load_stage $stage
  estimate_parasitics -placement
  set corner_flags [list -corner $corner]
  set spef "estimated at placement"
} else {
  if {![file readable $spef]} {
    error "timing_classes: cannot read $spef"
  }
  read_lef $tech_lef
  read_lef $cell_lef
  foreach master $sram_masters {
    read_lef $sram_dir/lef/$master.lef
  }
  if {$corner eq "slow"} {
    read_liberty $cell_lib_slow
    set sram_corner $sram_corner_slow
  } else {
    read_liberty $cell_lib_fast
    set sram_corner $sram_corner_fast
  }
  foreach master $sram_masters {
    read_liberty $sram_dir/lib/${master}_$sram_corner.lib
  }
  read_db $database
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------- units
# Flat names keep the RTL hierarchy: a lane's unit is its second level.
proc unit_of {name} {
  if {[regexp {^g_lane\[(\d)\]\.u_lane\.u_([a-z_]+)} $name -> lane unit]} {
    return "lane$lane.$unit"
  }
  if {[regexp {^g_lane\[(\d)\]\.u_lane\.} $name -> lane]} {
    return "lane$lane.control"
  }
  if {[regexp {^u_([a-z_]+)} $name -> unit]} {
    return $unit
  }
  if {[regexp {^spare_} $name]} {
    return spare
  }
  return top
}

proc on_macro {pin} {
  if {[$pin is_top_level_port]} {
    return 0
  }
  return [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
}

# ---------------------------------------------------------------- endpoints
set ends [find_timing_paths -path_delay $delay -sort_by_slack -slack_max $bound \
  -group_path_count 1000000 -endpoint_path_count 1 {*}$corner_flags]
set rows {}
foreach end $ends {
  set start_pin [get_property $end startpoint]
  set end_pin   [get_property $end endpoint]
  set start     [get_full_name $start_pin]
  set finish    [get_full_name $end_pin]
  set launch    [get_full_name [get_property $end startpoint_clock]]
  set capture   [get_full_name [get_property $end endpoint_clock]]
  set pin_name  [lindex [split $finish /] end]

  if {[$start_pin is_top_level_port]} {
    set class "input port"
    set unit  [unit_of [lindex [split $finish /] 0]]
  } elseif {[$end_pin is_top_level_port]} {
    set class "output port"
    set unit  [unit_of [lindex [split $start /] 0]]
  } elseif {$launch ne $capture} {
    set class crossing
    set unit  [unit_of $finish]
  } elseif {$pin_name eq "RESET_B"} {
    set class reset
    set unit  [unit_of $finish]
  } elseif {[on_macro $start_pin]} {
    set class "SRAM read"
    set unit  [unit_of $start]
  } elseif {[on_macro $end_pin]} {
    set class "SRAM input"
    set unit  [unit_of $finish]
  } elseif {$pin_name eq "GATE"} {
    set class "gate enable"
    set unit  [unit_of $finish]
  } else {
    set class logic
    set unit  [unit_of $finish]
  }
  lappend rows [list [get_property $end slack] $class $unit $start $finish]
}

# ---------------------------------------------------------------- report
set out [open $report w]
puts $out "# [expr {$delay eq "max" ? "setup" : "hold"}] at $corner, endpoints under $bound ns, $sdc, parasitics $spef"
puts $out "slack_ns\tclass\tunit\tstartpoint\tendpoint"
foreach row [lsort -real -index 0 $rows] {
  puts $out [format "%.4f\t%s\t%s\t%s\t%s" {*}$row]
}
close $out

set summary {}
foreach row $rows {
  lassign $row slack class unit
  set key [list $class $unit]
  if {![dict exists $summary $key]} {
    dict set summary $key [list 0 $slack]
  }
  lassign [dict get $summary $key] count worst
  dict set summary $key [list [incr count] [expr {min($worst, $slack)}]]
}
puts [format "%-14s %-22s %7s %9s" class unit count "worst ns"]
foreach key [lsort [dict keys $summary]] {
  puts [format "%-14s %-22s %7d %9.3f" {*}$key {*}[dict get $summary $key]]
}
puts "timing_classes: [llength $rows] endpoints under $bound ns, written to $report"
