# ============================================================================
# sram_clock.tcl : early clock buffers for the SRAM clock pins
# ============================================================================

# Expects sram_clocks ({inst net} pairs, clock pins disconnected),
# sram_branch_nets, sram_endpoint and branch_drivers from the
# designed tree, and a propagated register tree.

# ---------------------------------------------------------------- latency measures
proc pin_arrival {pin property} {
  set value [get_property $pin $property]
  return [expr {$value eq "" ? 0.0 : $value}]
}

proc pin_late {pin} {
  return [pin_arrival $pin arrival_max_rise]
}

proc iterm_pin {iterm} {
  return [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Registers that launch into or capture from one SRAM, through up to four
# buffers or inverters that repair may have put between them.
proc sram_registers {inst} {
  set registers {}
  set seen [dict create]
  set frontier {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend frontier $net
    }
  }
  for {set depth 0} {$depth <= 4 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach other [$net getITerms] {
        set cell   [$other getInst]
        set master [$cell getMaster]
        if {[$master isBlock]} {
          continue
        }
        if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL"} {
          lappend registers $cell
        } elseif {[regexp {_(buf|inv|dlygate)} [$master getName]]} {
          foreach pin [$cell getITerms] {
            set pin_net [$pin getNet]
            if {$pin_net ne "NULL" && [$pin_net getSigType] eq "SIGNAL"} {
              lappend next $pin_net
            }
          }
        }
      }
    }
    set frontier $next
  }
  return [lsort -unique $registers]
}

proc register_clock_arrival {registers} {
  set total 0.0
  set count 0
  foreach inst $registers {
    set pin [get_pins -quiet "[$inst getName]/CLK"]
    if {[llength $pin]} {
      set total [expr {$total + [pin_late $pin]}]
      incr count
    }
  }
  return [expr {$count ? $total / $count : ""}]
}

# ---------------------------------------------------------------- buffers
# Each SRAM clock buffer sits beside the last buffer of its stack's branch
# (sram_branch_nets from the designed tree) and drives its own wire to the
# pin, so that the branch net stays short and no wire over the stack is
# shared.
set buffer_master [$db findMaster $sram_clock_buffer]
set buffers {}
foreach pair $sram_clocks {
  lassign $pair inst net
  set registers [sram_registers $inst]
  set branch    [dict get $sram_endpoint [$inst getName]]
  set branch_net [lindex [dict get $sram_branch_nets $branch] 0]
  set node_box  [[[$branch_net getFirstOutput] getInst] getBBox]
  set x         [$node_box xCenter]
  set y         [$node_box yCenter]

  set name   "sram_clock_[llength $buffers]"
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $branch_net
  [$buffer findITerm X] connect $output
  [$inst findITerm A_CLK] connect $output
  $buffer setLocation [expr {$x - [$buffer_master getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  lappend buffers [list $inst $buffer $registers $branch]
}
detailed_placement
estimate_parasitics -placement

# ---------------------------------------------------------------- advance
# The cell that drives the branch wire and the branch's last cell are
# chosen together, the pair that brings the stack's mean advance closest
# to the plan.
proc sram_advance {entries} {
  set total 0.0
  foreach entry $entries {
    lassign $entry inst buffer registers
    set latency [register_clock_arrival $registers]
    set total [expr {$total + $latency - [pin_late [get_pins "[$inst getName]/A_CLK"]]}]
  }
  return [expr {$total / [llength $entries]}]
}

set branch_buffers [dict create]
foreach entry $buffers {
  dict lappend branch_buffers [lindex $entry 3] $entry
}
dict for {branch entries} $branch_buffers {
  set nets   [dict get $sram_branch_nets $branch]
  set last   [[[lindex $nets 0] getFirstOutput] getInst]
  set driver [[[lindex $nets end] getFirstOutput] getInst]
  unset_dont_touch [get_cells [list [$last getName] [$driver getName]]]
  set best {}
  set best_error 1e9
  foreach driver_cell $branch_drivers {
    $driver swapMaster [$db findMaster $driver_cell]
    foreach last_cell $branch_drivers {
      $last swapMaster [$db findMaster $last_cell]
      set error [expr {abs([sram_advance $entries] - $sram_clock_advance)}]
      if {$error < $best_error} {
        set best [list $driver_cell $last_cell]
        set best_error $error
      }
    }
  }
  $driver swapMaster [$db findMaster [lindex $best 0]]
  $last swapMaster [$db findMaster [lindex $best 1]]
  set_dont_touch [get_cells [list [$last getName] [$driver getName]]]
  puts [format "sram clock: branch %-8s advance %.3f ns, cells %s" $branch [sram_advance $entries] $best]
}

# Each SRAM's own buffer then sets its advance within the stack, from the
# tree's delay cells whose slew at the SRAM clock pin stays in the limit.
foreach entry $buffers {
  lassign $entry inst buffer
  set clock_pin [get_pins "[$inst getName]/A_CLK"]
  set best $sram_clock_buffer
  set best_error 1e9
  foreach name $tree_delay_cells {
    $buffer swapMaster [$db findMaster $name]
    set error [expr {abs([sram_advance [list $entry]] - $sram_clock_advance)}]
    if {[get_property $clock_pin slew_max_rise] <= $sram_clock_slew && $error < $best_error} {
      set best $name
      set best_error $error
    }
  }
  $buffer swapMaster [$db findMaster $best]
}

# ---------------------------------------------------------------- offsets
# Late arrivals at the slow corner, early ones at the fast corner.
proc report_sram_clocks {path} {
  global buffers
  set file [open $path w]
  puts $file [format "%-58s %9s %12s %12s" SRAM registers "slow advance" "fast advance"]
  foreach entry $buffers {
    lassign $entry inst buffer registers
    set clock_pin [get_pins "[$inst getName]/A_CLK"]
    set slow [expr {[register_clock_arrival $registers] - [pin_late $clock_pin]}]
    set total 0.0
    foreach register $registers {
      set total [expr {$total + [pin_arrival [get_pins "[$register getName]/CLK"] arrival_min_rise]}]
    }
    set fast [expr {$total / [llength $registers] - [pin_arrival $clock_pin arrival_min_rise]}]
    puts $file [format "%-58s %9d %12.3f %12.3f" [$inst getName] [llength $registers] $slow $fast]
  }
  close $file
  puts [exec cat $path]
}
