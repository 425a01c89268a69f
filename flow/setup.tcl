# ============================================================================
# setup.tcl : libraries, corners and stage database handling
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/scan.tcl

set build_dir $::env(FLOW_BUILD)
set sdc_file  $::env(FLOW_SDC)
set_thread_count $thread_count

# ---------------------------------------------------------------- views
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}

define_corners slow fast
read_liberty -corner slow $cell_lib_slow
read_liberty -corner fast $cell_lib_fast
foreach master $sram_masters {
  read_liberty -corner slow $sram_dir/lib/${master}_$sram_corner_slow.lib
  read_liberty -corner fast $sram_dir/lib/${master}_$sram_corner_fast.lib
}

# ---------------------------------------------------------------- units
proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc um {units} {
  return [expr {double($units) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# ---------------------------------------------------------------- tracks
# The reserved Metal5 tracks are left out of the grid, so the router never
# plans a wire on them. Their blockages are added with the power grid.
proc make_flow_tracks {} {
  global track_layers track_pitch_x track_pitch_y reserved_layer reserved_period
  set block [ord::get_db_block]
  make_tracks
  foreach layer $track_layers {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
  }

  set layer  [[[ord::get_db] getTech] findLayer $reserved_layer]
  set die    [$block getDieArea]
  set step   [dbu $track_pitch_x]
  set pitch  [dbu $track_pitch_y]
  set period [expr {$reserved_period * $pitch}]
  odb::dbTrackGrid_destroy [$block findTrackGrid $layer]
  set grid [odb::dbTrackGrid_create $block $layer]
  $grid addGridPatternX 0 [expr {[$die xMax] / $step + 1}] $step
  for {set track 1} {$track < $reserved_period} {incr track} {
    set count [expr {([$die yMax] - $track * $pitch) / $period + 1}]
    $grid addGridPatternY [expr {$track * $pitch}] $count $period
  }
}

# ---------------------------------------------------------------- timing
# The scan enable is left free, so that the chain paths (held in shift mode
# only) get their hold repair too. Sign-off times each mode on its own.
proc setup_timing {} {
  global sdc_file layer_rc_file dont_use_cells scan_enable_port
  read_sdc $sdc_file
  unset_case_analysis [get_ports $scan_enable_port]
  # The scan ports' hold paths are repaired here too; their setup belongs
  # to shift mode, where the period is 40 ns.
  unset_path_exceptions -from [get_ports scan_in*]
  unset_path_exceptions -to [get_ports scan_out*]
  set_false_path -setup -from [get_ports scan_in*]
  set_false_path -setup -to [get_ports scan_out*]
  # Port budgets count from a register clock pin near the mean arrival.
  # Sign-off picks it at the fast corner alone, the flow over both corners,
  # and the flow's pin arrived 0.11 ns later at fast: the scan inputs, whose
  # first register lies one buffer from the pin, read +0.15 ns of hold here
  # and +0.04 ns in sign-off. Their hold is repaired with that gap in hand.
  global scan_input_hold_gap
  set_input_delay {*}[at_mean_arrival clk] -min [expr {-$scan_input_hold_gap}] [get_ports {scan_in[14:0]}]
  set_input_delay {*}[at_mean_arrival aclk] -min [expr {-$scan_input_hold_gap}] [get_ports {scan_in[15]}]
  set_corner_rc
  set_dont_use $dont_use_cells
}

# ---------------------------------------------------------------- parasitics
# The platform's wire and layer values are the nominal estimate. Each corner
# gets them with its capacitance scaled as sign-off extracts that corner.
proc set_corner_rc {} {
  global layer_rc_file corner_cap_scale
  set stream [open $layer_rc_file]
  set commands [read $stream]
  close $stream
  foreach line [split $commands "\n"] {
    set line [string trim $line]
    if {![regexp {^set_(layer|wire)_rc\s} $line]} {
      continue
    }
    foreach corner {slow fast} {
      set scale [dict get $corner_cap_scale $corner]
      set words [lrange $line 1 end]
      set index [lsearch -exact $words -capacitance]
      if {$index >= 0} {
        incr index
        lset words $index [expr {[lindex $words $index] * $scale}]
      }
      [lindex $line 0] -corner $corner {*}$words
    }
  }
}

# Corner parasitics from one nominal extraction: the SPEF's capacitance unit
# carries the corner's scale. Writes PREFIX_CORNER.spef and reads them.
proc write_corner_spef {prefix} {
  global corner_cap_scale
  write_spef ${prefix}_typical.spef
  foreach corner {slow fast} {
    set scale [dict get $corner_cap_scale $corner]
    set in  [open ${prefix}_typical.spef]
    set out [open ${prefix}_$corner.spef w]
    fconfigure $in -buffersize 1048576
    fconfigure $out -buffersize 1048576
    set header 1
    while {$header && [gets $in line] >= 0} {
      if {[string match {\*C_UNIT *} $line]} {
        set line "*C_UNIT $scale PF"
        set header 0
      }
      puts $out $line
    }
    fcopy $in $out
    close $in
    close $out
    if {$header} {
      error "write_corner_spef: no capacitance unit in ${prefix}_typical.spef"
    }
  }
}

proc read_corner_spef {prefix} {
  foreach corner {slow fast} {
    read_spef -corner $corner ${prefix}_$corner.spef
  }
}

# ---------------------------------------------------------------- stages
# The constraints read ::clock_tree_built to tell ideal from built clocks.
set ::clock_tree_built 0

proc load_stage {stage} {
  global build_dir design_name
  read_db $build_dir/$stage/$design_name.odb
  apply_padding
  if {$stage in {cts route finish eco}} {
    set ::clock_tree_built 1
  }
  setup_timing
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc save_stage {stage} {
  global build_dir design_name
  file mkdir $build_dir/$stage
  write_db  $build_dir/$stage/$design_name.odb
  write_def $build_dir/$stage/$design_name.def
  write_verilog $build_dir/$stage/$design_name.v
}

# ---------------------------------------------------------------- padding
# One site each side of every cell with five or more signal pins. The
# setting is not kept in the database, so every stage that legalizes sets it.
proc apply_padding {} {
  global padding_pin_count padding_sites
  set padded {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {![$master isBlock] && [llength [master_pins $master]] >= $padding_pin_count} {
        lappend padded [$master getName]
      }
    }
  }
  set_placement_padding -masters $padded -left $padding_sites -right $padding_sites
  return $padded
}

# ---------------------------------------------------------------- buffer trees
# A net with many sinks over the die (scan enable, resets) is split by
# location into groups of at most the fanout limit, one buffer a group, and
# the buffers are grouped again until the root drives few enough. The tree's
# cells are kept from later repairs, which else rebuild such nets as chains,
# so a leaf group is also split until its sinks span at most leaf_span um
# (half perimeter): sparse sinks, such as the SRAMs' tied pins on the
# tie-high net, else shared one leaf over up to 1.7 mm and broke the slew
# limit where no repair could reach.
proc split_group {sinks limit {span 0}} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $limit && ($span == 0 || $dx + $dy <= $span || [llength $sinks] == 1)} {
    return [list $sinks]
  }
  set axis [expr {$dx >= $dy ? 1 : 2}]
  set sinks [lsort -integer -index $axis $sinks]
  set middle [expr {[llength $sinks] / 2}]
  return [concat [split_group [lrange $sinks 0 [expr {$middle - 1}]] $limit $span] \
    [split_group [lrange $sinks $middle end] $limit $span]]
}

proc buffer_tree {root buffer_name fanout prefix {leaf_span 0}} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_name]
  set sinks  {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend sinks [list $iterm [$box xCenter] [$box yCenter]]
    }
  }
  set level 0
  set cells {}
  while {[llength $sinks] > $fanout} {
    set next {}
    set index 0
    foreach group [split_group $sinks $fanout [expr {$level == 0 ? [dbu $leaf_span] : 0}]] {
      set name   "${prefix}_${level}_$index"
      set buffer [odb::dbInst_create $block $master $name]
      set net    [odb::dbNet_create $block "${name}_net"]
      set x 0
      set y 0
      foreach sink $group {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $net
        incr x [lindex $sink 1]
        incr y [lindex $sink 2]
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm X] connect $net
      [$buffer findITerm A] connect $root
      lappend next [list [$buffer findITerm A] $x $y]
      lappend cells $name
      incr index
    }
    set sinks $next
    incr level
  }
  if {[llength $cells]} {
    set_dont_touch [get_cells $cells]
  }
  puts "tree: [$root getName] with $level levels of $buffer_name"
}

# Nets that reach many asynchronous reset pins.
proc reset_nets {least} {
  global reset_pin
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    set count 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq $reset_pin} {
        incr count
      }
    }
    if {$count >= $least} {
      lappend nets $net
    }
  }
  return $nets
}

# ---------------------------------------------------------------- reports
proc report_stage {stage} {
  global build_dir
  set report $build_dir/$stage/timing.rpt
  report_worst_slack -max -digits 3 > $report
  report_tns -digits 3 >> $report
  report_worst_slack -min -digits 3 >> $report
  report_checks -path_delay max -corner slow -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 >> $report
  report_checks -path_delay min -corner fast -digits 3 >> $report
  report_design_area >> $report
  puts [exec cat $report]
}

# Worst hold slack at each corner by class of endpoint: SRAM inputs, scan
# chain (scan data pins and scan outputs), ports, and register to register.
proc report_hold_classes {file} {
  set macro_pins {}
  set scan_pins  {}
  set data_pins  {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[$master isBlock]} {
        lappend macro_pins $name
      }
    }
  }
  set macro_pins  [get_pins $macro_pins]
  set macro_names [dict create]
  foreach pin $macro_pins {
    dict set macro_names [get_full_name $pin] 1
  }
  set scan_pins  [concat [get_pins -hierarchical */SCD] [get_ports scan_out*]]
  set registers  {}
  foreach pin [all_registers -data_pins] {
    if {[get_property $pin lib_pin_name] ni {SCD SCE} && ![dict exists $macro_names [get_full_name $pin]]} {
      lappend registers $pin
    }
  }
  set inputs  [lsearch -all -inline -not -glob [lmap port [all_inputs] {get_full_name $port}] scan_in*]
  set outputs [lsearch -all -inline -not -glob [lmap port [all_outputs] {get_full_name $port}] scan_out*]
  set out [open $file w]
  puts $out [format "%-22s %-6s %10s  %s" class corner "slack ns" endpoint]
  foreach corner {fast slow} {
    set classes [list \
      sram_inputs  [list -to $macro_pins] \
      scan_chain   [list -to $scan_pins] \
      input_ports  [list -from [get_ports $inputs]] \
      output_ports [list -to [get_ports $outputs]] \
      reg_to_reg   [list -from [all_registers -clock_pins] -to $registers]]
    foreach {class arguments} $classes {
      set ends [find_timing_paths -path_delay min -corner $corner -sort_by_slack -group_path_count 1 {*}$arguments]
      if {![llength $ends]} {
        error "report_hold_classes: no $class path at $corner"
      }
      set end [lindex $ends 0]
      puts $out [format "%-22s %-6s %10.3f  %s" $class $corner [get_property $end slack] \
        [get_full_name [get_property $end endpoint]]]
    }
  }
  close $out
  puts [exec cat $file]
}
