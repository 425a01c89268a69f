# ============================================================================
# eco1_netlist.tcl : fan-in cones of the changed registers
# ============================================================================

source [file dirname [file normalize [info script]]]/setup.tcl
source $flow_dir/eco1_settings.tcl

# ---------------------------------------------------------------- patched netlist
read_verilog $eco1_netlist
link_design $design_name
set block [ord::get_db_block]

# ---------------------------------------------------------------- register record
# RTL name to instance and polarity, and back. The database escapes the
# brackets of instance names.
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

set record [read_register_record $eco1_registers]
set rtl_names [dict create]
dict for {source entry} $record {
  dict set rtl_names [lindex $entry 0] $source
}

# ---------------------------------------------------------------- changed registers
proc expand_range {name} {
  if {![regexp {^(.*)\[(\d+):(\d+)\]$} $name -> base high low]} {
    return [list $name]
  }
  set names {}
  for {set bit $high} {$bit >= $low} {incr bit -1} {
    lappend names "$base\[$bit\]"
  }
  return $names
}

set changed [dict create]
dict for {group entry} $eco1_register_groups {
  lassign $entry reason names
  set count 0
  foreach name [concat {*}[lmap item $names {expand_range $item}]] {
    if {![dict exists $record $name]} {
      error "eco1: changed register $name is not in $eco1_registers"
    }
    lassign [dict get $record $name] instance pin polarity
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} {
      error "eco1: register $name ($instance) is not in the patched netlist"
    }
    dict set changed $name [list group $group inst $inst new [expr {$group in $eco1_new_groups}] \
      polarity $polarity]
    incr count
  }
  puts [format "eco1: %-12s %3d registers  %s" $group $count $reason]
}

# ---------------------------------------------------------------- cone walk
# Each net of a cone is either driven by a cone cell, passed through a
# buffer, or a boundary: a register output, an input port or a macro pin.
proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc signal_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $pins
}

set cells      [dict create]
set boundaries [dict create]
set visited    [dict create]

proc walk {net} {
  global cells boundaries visited rtl_names record eco1_buffer_cells
  set name [$net getName]
  if {[dict exists $visited $name]} {
    return
  }
  dict set visited $name 1

  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      dict set boundaries $name [list port [$bterm getName]]
      return
    }
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      break
    }
  }
  if {$driver eq ""} {
    error "eco1: net $name of a cone has no driver"
  }
  set inst   [$driver getInst]
  set master [$inst getMaster]
  set pin    [[$driver getMTerm] getName]

  if {[$master isBlock]} {
    dict set boundaries $name [list macro [$inst getName] $pin]
    return
  }
  if {[dict exists $rtl_names [$inst getName]]} {
    set source [dict get $rtl_names [$inst getName]]
    dict set boundaries $name [list register $source $pin [lindex [dict get $record $source] 2]]
    return
  }
  if {[$master findMTerm CLK] ne "NULL"} {
    error "eco1: net $name is driven by [$inst getName] ([$master getName]),\
      a clocked cell outside the register record"
  }

  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      if {[$iterm getNet] eq "NULL"} {
        error "eco1: input [[$iterm getMTerm] getName] of [$inst getName] is open"
      }
      lappend inputs [$iterm getNet]
    }
  }
  if {[matches [$master getName] $eco1_buffer_cells] && [llength $inputs] == 1} {
    dict set boundaries $name [list buffer [[lindex $inputs 0] getName]]
  } else {
    dict set cells [$inst getName] [list master [$master getName] pins [signal_pins $inst]]
  }
  foreach input $inputs {
    walk $input
  }
}

# Data pins of changed registers; every input of a new register
set registers [dict create]
dict for {name entry} $changed {
  set inst [dict get $entry inst]
  set starts {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {[dict get $entry new] || $pin eq "D"} {
      if {[$iterm getNet] eq "NULL"} {
        error "eco1: pin $pin of [$inst getName] is open"
      }
      lappend starts $pin
      walk [$iterm getNet]
    }
  }
  dict set registers $name [list instance [$inst getName] master [[$inst getMaster] getName] \
    new [dict get $entry new] polarity [dict get $entry polarity] group [dict get $entry group] \
    starts $starts pins [signal_pins $inst]]
}

# ---------------------------------------------------------------- counts
set kinds [dict create]
dict for {net boundary} $boundaries {
  dict incr kinds [lindex $boundary 0]
}
puts "eco1: [dict size $registers] changed registers, [dict size $cells] cone cells"
dict for {kind count} $kinds {
  puts [format "eco1: %6d %s nets" $count $kind]
}

# ---------------------------------------------------------------- output
file mkdir [file dirname $eco1_cone_file]
set out [open $eco1_cone_file w]
puts $out "# cones of [file tail $eco1_netlist]: registers, cells, boundaries"
puts $out [list set eco1_cone_registers [lsort -stride 2 -index 0 $registers]]
puts $out [list set eco1_cone_cells [lsort -stride 2 -index 0 $cells]]
puts $out [list set eco1_cone_boundaries [lsort -stride 2 -index 0 $boundaries]]
close $out
puts "eco1: wrote $eco1_cone_file"
