# ============================================================================
# eco1.tcl : change 1 as cone copies into the release database
# ============================================================================

source [file dirname [file normalize [info script]]]/setup.tcl
source $flow_dir/eco1_settings.tcl
source $flow_dir/clock_trunks.tcl
source $eco1_cone_file

set eco_dir   $build_dir/eco
set eco_start [clock seconds]
file mkdir $eco_dir
set summary   [open $eco_dir/eco1.rpt w]

proc note {text} {
  puts $text
  puts $::summary $text
  flush $::summary
}

proc elapsed {} {
  return "[expr {[clock seconds] - $::eco_start}] s"
}

# ================================================================ start database
# As load_stage, from the release's final database.
read_db $eco1_start_db
apply_padding
set ::clock_tree_built 1
setup_timing
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

set db    [ord::get_db]
set block [ord::get_db_block]
note "eco1: start $eco1_start_db, [llength [$block getInsts]] cells"

# ---------------------------------------------------------------- violations
proc violation_counts {} {
  set counts [dict create]
  foreach corner {slow fast} {
    dict set counts setup_$corner [worst_slack -max -corner $corner]
    dict set counts hold_$corner  [worst_slack -min -corner $corner]
  }
  dict set counts setup_tns [total_negative_slack -max]
  dict set counts hold_tns  [total_negative_slack -min]
  dict set counts slew      [sta::max_slew_violation_count]
  dict set counts cap       [sta::max_capacitance_violation_count]
  dict set counts fanout    [sta::max_fanout_violation_count]
  return $counts
}

proc violation_kinds {counts} {
  set kinds {}
  if {[dict get $counts slew] + [dict get $counts cap] + [dict get $counts fanout] > 0} {
    lappend kinds limits
  }
  if {min([dict get $counts setup_slow], [dict get $counts setup_fast]) < $::eco_setup_target} {
    lappend kinds setup
  }
  if {min([dict get $counts hold_slow], [dict get $counts hold_fast]) < $::eco_hold_target} {
    lappend kinds hold
  }
  return $kinds
}

proc report_counts {label counts} {
  note [format "%-8s setup slow %8.3f  fast %8.3f  tns %8.3f" $label \
    [dict get $counts setup_slow] [dict get $counts setup_fast] [dict get $counts setup_tns]]
  note [format "%-8s hold  slow %8.3f  fast %8.3f  tns %8.3f" $label \
    [dict get $counts hold_slow] [dict get $counts hold_fast] [dict get $counts hold_tns]]
  note [format "%-8s slew %d  cap %d  fanout %d" $label \
    [dict get $counts slew] [dict get $counts cap] [dict get $counts fanout]]
}

# The release's own extraction of the start database
set start_spef [file rootname $eco1_start_db]
foreach corner {slow fast} {
  if {![file readable ${start_spef}_$corner.spef]} {
    error "eco1: no parasitics ${start_spef}_$corner.spef"
  }
}
read_corner_spef $start_spef
set start_counts [violation_counts]
report_counts start $start_counts

# ---------------------------------------------------------------- snapshots
# Master, place and orientation of every cell; pins and wire of every net.
proc cell_snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc net_snapshot {} {
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set nets [$net getName] [net_pins $net]
    }
  }
  return $nets
}

proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set box [$wire getBBox]
  return [list [$wire length] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc wire_snapshot {} {
  set wires [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set wires [$net getName] [wire_signature $net]
    }
  }
  return $wires
}

set start_cells [cell_snapshot]
set start_nets  [net_snapshot]
set start_wires [wire_snapshot]
set trunk_names [net_names [trunk_nets]]
set start_misrouted [net_names [dict keys [misrouted_trunks]]]
note "eco1: [llength $trunk_names] clock trunk nets, [llength $start_misrouted] with wire off the trunk rule\
  beyond pin access ([join $start_misrouted {, }])"

# Trunk nets off the trunk rule that were within it at the start
proc new_misrouted {} {
  global start_misrouted
  set nets {}
  foreach net [dict keys [misrouted_trunks]] {
    if {[$net getName] ni $start_misrouted} {
      lappend nets $net
    }
  }
  return $nets
}

# ================================================================ changed registers
# Each changed register pairs with its start instance by RTL name.
proc read_register_record {file} {
  set stream  [open $file]
  set by_name [dict create]
  while {[gets $stream line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    lassign [split $line \t] source fate instance pin polarity
    if {$fate eq "kept"} {
      dict set by_name $source [list [string map {\[ \\[ \] \\]} $instance] $pin $polarity]
    }
  }
  close $stream
  return $by_name
}

set start_record   [read_register_record $eco1_start_registers]
set patched_record [read_register_record $eco1_registers]

set paired    [dict create]
set new_flops [dict create]
dict for {name entry} $eco1_cone_registers {
  set polarity [dict get $entry polarity]
  if {![dict exists $patched_record $name] \
      || [lindex [dict get $patched_record $name] 0] ne [dict get $entry instance]} {
    error "eco1: the cones of $eco1_cone_file do not follow $eco1_registers at $name"
  }
  if {[dict get $entry new]} {
    if {[dict exists $start_record $name] || [$block findInst [dict get $entry instance]] ne "NULL"} {
      error "eco1: new register $name is already in the start database"
    }
    dict set new_flops $name $entry
    continue
  }
  if {![dict exists $start_record $name]} {
    error "eco1: changed register $name does not pair with the start record"
  }
  lassign [dict get $start_record $name] instance pin start_polarity
  set inst [$block findInst $instance]
  if {$inst eq "NULL" || $start_polarity ne $polarity} {
    error "eco1: changed register $name does not pair ($instance, $start_polarity against $polarity)"
  }
  dict set paired $name $inst
}
note "eco1: [dict size $paired] changed registers paired, [dict size $new_flops] new"

# ================================================================ cone copy
# ---------------------------------------------------------------- names
# New cells and nets keep their unit's path, with the prefix on the leaf.
proc eco_name {name} {
  set dot  [string last . $name]
  set leaf [string trim [string range $name [expr {$dot + 1}] end] _]
  return "[string range $name 0 $dot]$::eco1_prefix$leaf"
}

proc new_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    error "eco1: net $name exists already"
  }
  return [odb::dbNet_create $block $name]
}

proc new_inst {master name} {
  set block [ord::get_db_block]
  if {[$block findInst $name] ne "NULL"} {
    error "eco1: cell $name exists already"
  }
  set master_db [[ord::get_db] findMaster $master]
  if {$master_db eq "NULL" || $master_db eq ""} {
    error "eco1: no master $master"
  }
  return [odb::dbInst_create $block $master_db $name]
}

# ---------------------------------------------------------------- cell kinds
proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc family {master} {
  regsub {^sg13g2_} [regsub {_\d+$} $master {}] {} name
  return $name
}

proc input_iterms {inst} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[matches $master $::eco1_buffer_cells] && [llength [input_iterms $inst]] == 1}]
}

proc is_sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master findMTerm CLK] ne "NULL"}]
}

proc is_inverter {inst} {
  return [expr {[family [[$inst getMaster] getName]] eq "inv" && [llength [input_iterms $inst]] == 1}]
}

# The net ahead of any buffers and inverter pairs
set roots [dict create]

proc root_net {net} {
  global roots
  set name [$net getName]
  if {[dict exists $roots $name]} {
    return [dict get $roots $name]
  }
  set root $net
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $root]
    if {$driver eq "" || [llength [input_iterms $driver]] != 1} {
      break
    }
    set input [[lindex [input_iterms $driver] 0] getNet]
    if {[is_buffer $driver]} {
      set root $input
      continue
    }
    set inner [expr {$input eq "NULL" ? "" : [net_driver $input]}]
    if {[is_inverter $driver] && $inner ne "" && [is_inverter $inner]} {
      set root [[lindex [input_iterms $inner] 0] getNet]
      continue
    }
    break
  }
  dict set roots $name $root
  return $root
}

# Same family on the same nets ahead of buffers, inputs in any order for
# symmetric cells.
proc cell_key {family nets} {
  set names [lmap net $nets {[root_net $net] getName}]
  if {$family in $::eco1_symmetric_cells} {
    set names [lsort $names]
  }
  return [list $family {*}$names]
}

# ---------------------------------------------------------------- start cells
set cell_index [dict create]
foreach inst [$block getInsts] {
  if {[is_sequential $inst] || [is_buffer $inst] || [matches [[$inst getMaster] getName] \
      [concat $eco1_tie_cells $eco1_kept_cells]]} {
    continue
  }
  set output [output_iterm $inst]
  set inputs [input_iterms $inst]
  if {$output eq "" || [$output getNet] eq "NULL" || ![llength $inputs]} {
    continue
  }
  set pins {}
  foreach iterm $inputs {
    lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
  }
  set nets [dict values [lsort -stride 2 -index 0 $pins]]
  if {"NULL" in $nets} {
    continue
  }
  set key [cell_key [family [[$inst getMaster] getName]] $nets]
  if {![dict exists $cell_index $key]} {
    dict set cell_index $key $inst
  }
}
note "eco1: [dict size $cell_index] start cells indexed for reuse"

# ---------------------------------------------------------------- boundaries
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "eco1: no port $name in the start database"
  }
  set net   [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    set net [[output_iterm [[lindex $loads 0] getInst]] getNet]
  }
  return $net
}

proc register_net {name pin polarity} {
  global start_record new_flop_insts
  if {[dict exists $new_flop_insts $name]} {
    return [[[dict get $new_flop_insts $name] findITerm $pin] getNet]
  }
  if {![dict exists $start_record $name]} {
    error "eco1: boundary register $name does not pair with the start record"
  }
  lassign [dict get $start_record $name] instance start_pin start_polarity
  set inst [[ord::get_db_block] findInst $instance]
  if {$inst eq "NULL" || $start_polarity ne $polarity || [$inst findITerm $pin] eq "NULL"} {
    error "eco1: boundary register $name does not map ($instance $pin, $start_polarity against $polarity)"
  }
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [new_net [eco_name "${instance}_$pin"]]
  }
  return [$iterm getNet]
}

proc macro_net {instance pin} {
  set inst [[ord::get_db_block] findInst $instance]
  if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
    error "eco1: macro pin $instance/$pin does not map"
  }
  return [[$inst findITerm $pin] getNet]
}

# ---------------------------------------------------------------- resolution
# Patched net to start net: a boundary maps, a cone cell is reused from an
# equal start cell or copied.
set cone_driver [dict create]
dict for {cell entry} $eco1_cone_cells {
  set master [$db findMaster [dict get $entry master]]
  foreach {pin net} [dict get $entry pins] {
    if {[[$master findMTerm $pin] getIoType] eq "OUTPUT"} {
      dict set cone_driver $net $cell
    }
  }
}

set mapped  [dict create]
set copies  [dict create]
set reused  [dict create]
set passed  0

proc resolve {net} {
  global mapped eco1_cone_boundaries cone_driver passed
  if {[dict exists $mapped $net]} {
    return [dict get $mapped $net]
  }
  if {[dict exists $eco1_cone_boundaries $net]} {
    set boundary [dict get $eco1_cone_boundaries $net]
    switch -- [lindex $boundary 0] {
      buffer   { incr passed; set result [resolve [lindex $boundary 1]] }
      register { set result [register_net {*}[lrange $boundary 1 3]] }
      port     { set result [port_net [lindex $boundary 1]] }
      macro    { set result [macro_net {*}[lrange $boundary 1 2]] }
      default  { error "eco1: unknown boundary $boundary" }
    }
  } elseif {[dict exists $cone_driver $net]} {
    set result [place_cell [dict get $cone_driver $net]]
  } else {
    error "eco1: patched net $net is neither a boundary nor driven by a cone cell"
  }
  dict set mapped $net $result
  return $result
}

proc place_cell {cell} {
  global eco1_cone_cells cell_index copies reused eco1_tie_cells db
  set entry  [dict get $eco1_cone_cells $cell]
  set master [dict get $entry master]
  set master_db [$db findMaster $master]
  set inputs [dict create]
  set output ""
  foreach {pin net} [lsort -stride 2 -index 0 [dict get $entry pins]] {
    if {[[$master_db findMTerm $pin] getIoType] eq "OUTPUT"} {
      set output $net
    } else {
      dict set inputs $pin [resolve $net]
    }
  }
  set key [cell_key [family $master] [dict values $inputs]]
  if {![matches $master $eco1_tie_cells] && [dict exists $cell_index $key]} {
    set inst [dict get $cell_index $key]
    if {[dict exists $copies [$inst getName]]} {
      dict lappend copies [$inst getName] $cell
    } else {
      dict lappend reused [$inst getName] $cell
    }
    return [[output_iterm $inst] getNet]
  }
  set inst [new_inst $master [eco_name $cell]]
  dict for {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  set net [new_net [eco_name $output]]
  [output_iterm $inst] connect $net
  dict set cell_index $key $inst
  dict lappend copies [$inst getName] $cell
  return $net
}

# ---------------------------------------------------------------- edits start
# Fill comes out first; the incremental route follows every edit from here.
remove_fillers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set round_cells [cell_snapshot]
set round_nets  [net_snapshot]

# ---------------------------------------------------------------- new flops
# Scan flops from the start; their clock, reset and scan pins are joined
# once they are placed.
set new_flop_insts [dict create]
dict for {name entry} $new_flops {
  set twin [scan_twin [$db findMaster [dict get $entry master]]]
  if {$twin eq ""} {
    error "eco1: [dict get $entry master] has no scan twin"
  }
  set inst [new_inst [$twin getName] [dict get $entry instance]]
  dict for {pin net} [dict get $entry pins] {
    if {$pin eq "Q"} {
      [$inst findITerm Q] connect [new_net [eco_name $net]]
    }
  }
  dict set new_flop_insts $name $inst
  note [format "eco1: new flop %-50s %s" [$inst getName] [$twin getName]]
}

# ---------------------------------------------------------------- data pins
set rewired       {}
set rewired_names {}
set unchanged     0
dict for {name inst} $paired {
  set patched_net [dict get [dict get $eco1_cone_registers $name] pins D]
  set net  [resolve $patched_net]
  set pin  [$inst findITerm D]
  set old  [$pin getNet]
  if {[[root_net $old] getName] eq [[root_net $net] getName]} {
    incr unchanged
    continue
  }
  $pin disconnect
  $pin connect $net
  lappend rewired $old
  lappend rewired_names [$old getName]
  note [format "eco1: rewired  %-60s D from %s to %s" [$inst getName] [$old getName] [$net getName]]
}
dict for {name inst} $new_flop_insts {
  set patched_net [dict get [dict get $eco1_cone_registers $name] pins D]
  [$inst findITerm D] connect [resolve $patched_net]
}

# Reset and clock of the new flops must reach start nets, not copies
set tree_roots [dict create]
dict for {name inst} $new_flop_insts {
  set pins [dict get [dict get $eco1_cone_registers $name] pins]
  foreach pin {CLK RESET_B} {
    set before [dict size $copies]
    dict set tree_roots $pin [resolve [dict get $pins $pin]]
    if {[dict size $copies] != $before} {
      error "eco1: the $pin cone of [$inst getName] does not map onto the start design"
    }
  }
}
dict for {pin net} $tree_roots {
  note "eco1: new flops' $pin from the tree of [[root_net $net] getName]"
}

# ---------------------------------------------------------------- dead logic
# Cells left without a load, repeatedly, but for registers, macros, the
# clock tree, port buffers and the kept kinds.
proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc sweepable {inst} {
  set master [[$inst getMaster] getName]
  if {[is_sequential $inst] || [$inst isDoNotTouch] || [matches $master $::eco1_kept_cells]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && ([$net getSigType] eq "CLOCK" || [llength [$net getBTerms]])} {
      return 0
    }
  }
  return 1
}

set loads [dict create]
set dead  [dict create]
set queue $rewired
while {[llength $queue]} {
  set net   [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set name  [$net getName]
  if {![dict exists $loads $name]} {
    dict set loads $name [load_count $net]
  }
  if {[dict get $loads $name] > 0} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "" || [dict exists $dead [$driver getName]] || ![sweepable $driver]} {
    continue
  }
  dict set dead [$driver getName] $driver
  foreach iterm [input_iterms $driver] {
    set input [$iterm getNet]
    if {$input eq "NULL"} {
      continue
    }
    set input_name [$input getName]
    if {![dict exists $loads $input_name]} {
      dict set loads $input_name [load_count $input]
    }
    dict incr loads $input_name -1
    lappend queue $input
  }
}

# ---------------------------------------------------------------- estimate
set reused_cells 0
dict for {inst cells} $reused {
  incr reused_cells [llength $cells]
}
note "eco1: estimate: [dict size $copies] cells to add as copies and [dict size $new_flops] new flops,\
  $reused_cells cone cells reused from [dict size $reused] start cells, $passed buffer nets passed through,\
  [dict size $dead] cells going dead, [llength $rewired] data pins rewired, $unchanged unchanged"
dict for {inst cells} $reused {
  note [format "eco1: reused   %-60s for %s" $inst [join $cells {, }]]
}

# ---------------------------------------------------------------- sweep
set swept {}
dict for {name inst} $dead {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [$iterm getNet]
    }
  }
  set inputs [lmap iterm [input_iterms $inst] {$iterm getNet}]
  lappend swept [list $name [[$inst getMaster] getName]]
  odb::dbInst_destroy $inst
  foreach net [concat $outputs $inputs] {
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      note "eco1: removed net [$net getName]"
      odb::dbNet_destroy $net
    }
  }
}
foreach name $rewired_names {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    note "eco1: removed net $name"
    odb::dbNet_destroy $net
  }
}
foreach cell $swept {
  note [format "eco1: swept    %-60s %s" {*}$cell]
}
note "eco1: [llength $swept] dead cells swept ([elapsed])"

# ================================================================ placement
# ---------------------------------------------------------------- seeds
# Each new cell starts at the centre of the cells it connects to; cells
# that connect only to other new cells wait for them.
set new_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    lappend new_insts $inst
  }
}
set seeds [dict create]

proc inst_centre {inst} {
  global seeds
  if {[dict exists $seeds [$inst getName]]} {
    return [dict get $seeds [$inst getName]]
  }
  if {![$inst isPlaced]} {
    return ""
  }
  set box [$inst getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

for {set pass 0} {$pass < 16 && [dict size $seeds] < [llength $new_insts]} {incr pass} {
  foreach inst $new_insts {
    if {[dict exists $seeds [$inst getName]]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          set centre [inst_centre [$other getInst]]
          if {$centre ne ""} {
            lappend xs [lindex $centre 0]
            lappend ys [lindex $centre 1]
          }
        }
      }
    }
    if {[llength $xs]} {
      dict set seeds [$inst getName] [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    }
  }
}
foreach inst $new_insts {
  if {![dict exists $seeds [$inst getName]]} {
    error "eco1: new cell [$inst getName] connects to nothing placed"
  }
  lassign [dict get $seeds [$inst getName]] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# ---------------------------------------------------------------- legalization
# Start cells are locked, so that only new cells move.
proc legalize {} {
  global start_cells
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  foreach inst $locked {
    set before [dict get $start_cells [$inst getName]]
    if {[list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] ne $before} {
      error "eco1: start cell [$inst getName] moved or changed"
    }
  }
}

legalize
note "eco1: [llength $new_insts] new cells placed ([elapsed])"

# ================================================================ trees and chains
# ---------------------------------------------------------------- tree nets
# Nets below a root through buffers and inverter pairs whose loads are all
# sink pins of one kind, with a load to spare.
proc tree_candidates {root sink_pin limit} {
  set candidates {}
  set front [list [list [root_net $root] 0]]
  set seen  [dict create]
  while {[llength $front]} {
    set next {}
    foreach item $front {
      lassign $item net inverted
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      set sinks 0
      set others 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
          lappend next [list [[output_iterm $inst] getNet] $inverted]
          incr others
        } elseif {[is_inverter $inst]} {
          lappend next [list [[output_iterm $inst] getNet] [expr {!$inverted}]]
          incr others
        } elseif {[[$iterm getMTerm] getName] eq $sink_pin && [is_sequential $inst]} {
          incr sinks
        } else {
          incr others
        }
      }
      if {!$inverted && $sinks > 0 && $others == 0 && $sinks < $limit} {
        lappend candidates $net
      }
    }
    set front $next
  }
  return $candidates
}

proc net_distance {net x y} {
  set best ""
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set distance [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

proc join_nearest {inst pin root limit} {
  set box  [$inst getBBox]
  set best ""
  foreach net [tree_candidates $root $pin $limit] {
    set distance [net_distance $net [$box xCenter] [$box yCenter]]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $net $distance]
    }
  }
  if {$best eq ""} {
    error "eco1: no net below [$root getName] with a $pin load to spare"
  }
  lassign $best net distance
  [$inst findITerm $pin] connect $net
  note [format "eco1: joined   %-60s %-7s to %s at %.1f um" \
    [$inst getName] $pin [$net getName] [um $distance]]
}

set enable_root [[$block findBTerm $scan_enable_port] getNet]
dict for {name inst} $new_flop_insts {
  join_nearest $inst CLK [dict get $tree_roots CLK] $eco1_clock_fanout
  join_nearest $inst RESET_B [dict get $tree_roots RESET_B] $eco1_reset_fanout
  join_nearest $inst SCE $enable_root $eco1_enable_fanout
}

# ---------------------------------------------------------------- scan chains
# Chains are traced from their scan inputs, through the buffers and
# inverter pairs that repair put on them, as lists of flops.
proc chain_next {start} {
  global scan_out_port
  set found {}
  set nets [list $start]
  for {set depth 0} {$depth < 64 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[string match "$scan_out_port\\\[*" [$bterm getName]]} {
          lappend found port
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          lappend found $inst
        } elseif {![is_sequential $inst] && [llength [input_iterms $inst]] == 1 \
            && [output_iterm $inst] ne ""} {
          lappend next [[output_iterm $inst] getNet]
        }
      }
    }
    set nets $next
  }
  if {[llength $found] != 1} {
    error "eco1: scan chain forks or stops at [$start getName]"
  }
  return [lindex $found 0]
}

proc trace_chain {chain} {
  global scan_in_port
  set net   [[[ord::get_db_block] findBTerm "$scan_in_port\[$chain\]"] getNet]
  set flops {}
  while {[set flop [chain_next $net]] ne "port"} {
    lappend flops $flop
    if {[llength $flops] > 100000} {
      error "eco1: scan chain $chain does not end"
    }
    set net [[$flop findITerm Q] getNet]
  }
  return $flops
}

proc chain_report {} {
  global scan_chain_count scan_axi_chain axi_clock_port clock_port
  set lines {}
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set flops [trace_chain $chain]
    lappend lines [format "chain %2d  %-5s %6d flops  first %s  last %s" $chain \
      [expr {$chain == $scan_axi_chain ? $axi_clock_port : $clock_port}] [llength $flops] \
      [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  }
  return $lines
}

# The start chain list must be the traced one
set stream [open $eco1_start_chains]
set start_chain_lines [split [string trimright [read $stream]] \n]
close $stream

set chain_flops [dict create]
foreach chain $eco1_scan_chains {
  foreach flop [trace_chain $chain] {
    dict set chain_flops [$flop getName] [list $chain $flop]
  }
}

# Each new flop goes ahead of the nearest flop of a core chain
set inserted [dict create]
dict for {name inst} $new_flop_insts {
  set box  [$inst getBBox]
  set best ""
  dict for {flop_name entry} $chain_flops {
    lassign $entry chain flop
    if {[dict exists $inserted $flop_name]} {
      continue
    }
    set other [$flop getBBox]
    set distance [expr {abs([$other xCenter] - [$box xCenter]) + abs([$other yCenter] - [$box yCenter])}]
    if {$best eq "" || $distance < [lindex $best 2]} {
      set best [list $chain $flop $distance]
    }
  }
  lassign $best chain flop distance
  set scan_data [$flop findITerm SCD]
  set net [$scan_data getNet]
  $scan_data disconnect
  $scan_data connect [[$inst findITerm Q] getNet]
  [$inst findITerm SCD] connect $net
  dict set inserted [$flop getName] $chain
  note [format "eco1: chain %2d  %-52s ahead of %s at %.1f um" \
    $chain [$inst getName] [$flop getName] [um $distance]]
}

set chain_lines [chain_report]
foreach start_line $start_chain_lines line $chain_lines {
  regexp {^chain\s+(\d+)\s+\S+\s+(\d+) flops} $start_line -> chain count
  regexp {^chain\s+\d+\s+\S+\s+(\d+) flops} $line -> now
  set added 0
  dict for {flop inserted_chain} $inserted {
    if {$inserted_chain == $chain} {
      incr added
    }
  }
  if {$now != $count + $added} {
    error "eco1: chain $chain has $now flops, expected [expr {$count + $added}]"
  }
}
set stream [open $eco_dir/scan_chains.rpt w]
puts $stream [join $chain_lines \n]
close $stream
note "eco1: chains written to $eco_dir/scan_chains.rpt ([elapsed])"

# ================================================================ repair and route
# ---------------------------------------------------------------- touched nets
# A net is touched when it is new, its pins changed, or one of its cells
# was added, resized or moved since the round began. Its wire goes.
proc changed_cells {before} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
      lappend changed $inst
    }
  }
  return $changed
}

proc clear_touched {cells_before nets_before} {
  set touched [dict create]
  foreach inst [changed_cells $cells_before] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
      dict set touched $name $net
    }
  }
  set wires 0
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr wires
    }
  }
  note "eco1: [dict size $touched] nets touched, $wires wires destroyed"
  return [dict keys $touched]
}

# Violations left in the router's report; a missing report is an error.
proc drc_count {report} {
  if {![file readable $report]} {
    error "eco1: no router report $report"
  }
  set stream [open $report]
  set count [regexp -all -line {^\s*violation type} [read $stream]]
  close $stream
  return $count
}

# ---------------------------------------------------------------- repair
# Start cells are held, and so are the start nets whose pins are unchanged,
# but for those into an end that the change made miss. Repairs then act
# only on what the change made or broke.
proc failing_pins {} {
  global eco_setup_target eco_hold_target
  set pins {}
  foreach {delay target} [list max $eco_setup_target min $eco_hold_target] {
    foreach corner {slow fast} {
      foreach path [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack \
          -group_path_count 1000 -slack_max $target] {
        set pin [sta::sta_to_db_pin [get_property $path endpoint]]
        if {$pin ne "" && $pin ne "NULL"} {
          lappend pins $pin
        }
      }
    }
  }
  return $pins
}

proc hold_start {hold} {
  global start_cells start_nets held
  set block [ord::get_db_block]
  if {$hold} {
    set free [dict create]
    foreach pin [failing_pins] {
      if {[$pin getNet] ne "NULL"} {
        dict set free [[$pin getNet] getName] 1
      }
    }
    set held {}
    foreach inst [$block getInsts] {
      if {[dict exists $start_cells [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
      }
    }
    foreach net [$block getNets] {
      set name [$net getName]
      if {[dict exists $start_nets $name] && ![$net isDoNotTouch] && ![dict exists $free $name] \
          && [dict get $start_nets $name] eq [net_pins $net]} {
        $net setDoNotTouch 1
        lappend held $net
      }
    }
  } else {
    foreach object $held {
      $object setDoNotTouch 0
    }
    set held {}
  }
}

# Cells and nets that repair adds get the prefix
proc name_repairs {} {
  global eco1_prefix start_cells start_nets new_flop_insts
  set block [ord::get_db_block]
  set flops [lmap inst [dict values $new_flop_insts] {$inst getName}]
  set cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name] && ![string match "*$eco1_prefix*" $name] && $name ni $flops} {
      $inst rename "$eco1_prefix$name"
      lappend cells $inst
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && ![dict exists $start_nets $name] && ![string match "*$eco1_prefix*" $name]} {
      $net rename "$eco1_prefix$name"
    }
  }
  return $cells
}

# Ends below the setup or hold target, worst first
proc failing_ends {} {
  global eco_setup_target eco_hold_target
  set ends {}
  foreach {kind delay target} [list setup max $eco_setup_target hold min $eco_hold_target] {
    foreach corner {slow fast} {
      foreach path [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack \
          -group_path_count 10 -slack_max $target] {
        lappend ends [format "%-5s %-4s %8.3f  %s" $kind $corner [get_property $path slack] \
          [get_full_name [get_property $path endpoint]]]
      }
    }
  }
  return $ends
}

set route_args [list \
  -output_drc $eco_dir/drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1]]
set repair_cells {}
set touched_all  {}

for {set round 1} {1} {incr round} {
  # Round 1 times new nets by placement, the rest by the start extraction
  if {$round == 1} {
    estimate_parasitics -placement
    read_corner_spef $start_spef
  }
  set counts [violation_counts]
  report_counts "round $round" $counts
  set kinds [violation_kinds $counts]
  if {$round > 1 && ![llength $kinds]} {
    break
  }
  foreach end [failing_ends] {
    note "eco1: round $round misses $end"
  }
  if {$round > $eco1_repair_rounds} {
    write_db $eco_dir/${design_name}_repair.odb
    error "eco1: [join $kinds {, }] left after $eco1_repair_rounds rounds"
  }
  if {$round > 1} {
    set round_cells [cell_snapshot]
    set round_nets  [net_snapshot]
    global_route -start_incremental
  }

  if {[llength $kinds]} {
    note "eco1: round $round repairs [join $kinds {, }]"
    hold_start 1
    if {"limits" in $kinds} {
      repair_design -slew_margin $repair_margin -cap_margin $repair_margin
    }
    if {"setup" in $kinds} {
      repair_timing -setup -setup_margin $eco_setup_margin
    }
    if {"hold" in $kinds} {
      repair_timing -hold -hold_margin $eco_hold_margin
      if {"limits" in [violation_kinds [violation_counts]]} {
        repair_design -slew_margin $repair_margin -cap_margin $repair_margin
      }
    }
    hold_start 0
    set named [name_repairs]
    lappend repair_cells {*}$named
    note "eco1: round $round added [llength $named] repair cells"
    legalize
  }

  # routing
  lappend touched_all {*}[clear_touched $round_cells $round_nets]
  global_route -end_incremental -congestion_report_file $eco_dir/congestion.rpt -allow_congestion
  keep_trunk_spacing
  detailed_route {*}$route_args
  remove_trunk_spacing
  set antenna_nets [check_antennas -report_file $eco_dir/antenna.rpt]
  if {$antenna_nets > 0} {
    note "eco1: $antenna_nets antenna nets after routing; repaired and routed again"
    repair_antennas
    lappend repair_cells {*}[name_repairs]
    keep_trunk_spacing
    detailed_route {*}$route_args
    remove_trunk_spacing
    set antenna_nets [check_antennas -report_file $eco_dir/antenna.rpt]
  }
  # The router may push trunk wire off the trunk rule. Nets that the start
  # had within it are then routed again by the release's own repair.
  set pushed [new_misrouted]
  if {[llength $pushed]} {
    keep_trunk_spacing
    repair_trunks $route_args
    remove_trunk_spacing
  }
  set left [new_misrouted]
  note [string trimright "eco1: round $round pushed [llength $pushed] trunk nets off the trunk rule,\
    [llength $left] left [join [net_names $left] {, }]"]
  if {[llength $left]} {
    write_db $eco_dir/${design_name}_drc.odb
    error "eco1: [llength $left] clock trunk nets off the trunk rule"
  }
  set drc_left [drc_count $eco_dir/drc.rpt]
  note "eco1: round $round routed, $drc_left router violations, $antenna_nets antenna nets ([elapsed])"
  if {$drc_left > 0 || $antenna_nets > 0} {
    write_db $eco_dir/${design_name}_drc.odb
    error "eco1: the router left $drc_left violations and $antenna_nets antenna nets ($eco_dir/drc.rpt)"
  }

  # extraction
  define_process_corner -ext_model_index 0 typical
  extract_parasitics -ext_model_file $extraction_rules
  write_corner_spef $eco_dir/$design_name
  read_corner_spef $eco_dir/$design_name
}

# ================================================================ finish
# ---------------------------------------------------------------- fill
filler_placement $fill_cells
global_connect
check_placement -verbose
save_stage eco

# ---------------------------------------------------------------- timing
set after [violation_counts]
report_counts after $after
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_dir/limits_after.rpt
report_stage eco
report_hold_classes $eco_dir/hold_classes.rpt

# ---------------------------------------------------------------- changes
set added     {}
set resized   {}
set moved     {}
set removed   {}
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_fill_* $master]} {
    continue
  }
  if {![dict exists $start_cells $name]} {
    lappend added $inst
    continue
  }
  lassign [dict get $start_cells $name] old_master old_location old_orient
  if {$old_master ne $master} {
    lappend resized $inst
  } elseif {$old_location ne [$inst getLocation] || $old_orient ne [$inst getOrient]} {
    lappend moved $inst
  }
}
dict for {name cell} $start_cells {
  if {![string match sg13g2_fill_* [lindex $cell 0]] && [$block findInst $name] eq "NULL"} {
    lappend removed $name
  }
}
if {[llength $moved] || [llength $resized]} {
  error "eco1: [llength $moved] start cells moved and [llength $resized] resized"
}

# A start net counts as rerouted when its wire changed in length or extent
set touched_names [lsort -unique $touched_all]
set rerouted 0
set moved_wires 0
set trunks_changed {}
dict for {name signature} $start_wires {
  set net [$block findNet $name]
  if {$net eq "NULL" || [wire_signature $net] eq $signature} {
    continue
  }
  incr rerouted
  if {[lsearch -sorted -exact $touched_names $name] < 0} {
    incr moved_wires
  }
  if {$name in $trunk_names} {
    lappend trunks_changed $name
  }
}
set new_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $start_nets [$net getName]]} {
    incr new_nets
  }
}

# Reason class of each added cell
set classes [dict create]
foreach inst $added {
  set name [$inst getName]
  if {[dict exists $copies $name]} {
    dict set classes $name cone
  } elseif {[is_sequential $inst]} {
    dict set classes $name "new flop"
  } elseif {[string match sg13g2_antenna* [[$inst getMaster] getName]]} {
    dict set classes $name antenna
  } else {
    dict set classes $name repair
  }
}
foreach name $removed {
  dict set classes $name swept
}
set stream [open $eco_dir/frozen_except.txt w]
dict for {name class} $classes {
  puts $stream "$name\t$class"
}
close $stream
foreach inst $added {
  lassign [$inst getLocation] x y
  note [format "eco1: added    %-60s %-22s %-9s at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
    [dict get $classes [$inst getName]] [um $x] [um $y]]
}

set class_counts [dict create]
dict for {name class} $classes {
  dict incr class_counts $class
}
note "eco1: cells added [llength $added], removed [llength $removed],\
  resized [llength $resized], moved [llength $moved]"
note "eco1: by class $class_counts"
note "eco1: new clock sinks [dict size $new_flop_insts]"
note "eco1: nets touched [llength $touched_names], new $new_nets, start nets rerouted $rerouted\
  ($moved_wires of them untouched, moved by the router)"
note "eco1: trunk nets rerouted [llength $trunks_changed] [lrange $trunks_changed 0 9]"
note "eco1: [elapsed]"
close $summary
