# ============================================================================
# sram_clock.tcl : early clock buffers for the SRAM clock pins
# ============================================================================

# Expects sram_clocks ({inst net} pairs, clock pins disconnected) and a
# propagated register tree.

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

# ---------------------------------------------------------------- tap candidates
# Every trunk net of the core clock tree is a candidate, with its driver's
# arrival. Leaf nets are left out: a buffer on one would make it a trunk net
# routed on the leaf layers.
set candidates {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] eq "NULL"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || [[[$driver getInst] getMaster] findMTerm GCLK] ne "NULL"} {
    continue
  }
  set pin [iterm_pin $driver]
  if {[llength $pin] == 0 || [get_property $pin clocks] eq ""} {
    continue
  }
  if {[lsearch -exact [get_property [get_property $pin clocks] name] $clock_port] < 0} {
    continue
  }
  set box [$driver getBBox]
  lappend candidates [list $net [pin_late $pin] [$box xCenter] [$box yCenter]]
}
puts "sram clock: [llength $candidates] tap candidates"

# ---------------------------------------------------------------- buffers
# A tap keeps within the kit's fanout limit of 8, which binds clock nets too.
set tap_fanout_limit 8

proc tap_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# The first tap aims at the planned advance less an estimated buffer delay.
proc best_tap {candidates target x y {current ""}} {
  global sram_tap_cost_per_mm tap_fanout_limit
  set best ""
  set best_cost 1e9
  foreach candidate $candidates {
    lassign $candidate tap arrival tap_x tap_y
    if {$tap ne $current && [tap_loads $tap] >= $tap_fanout_limit} {
      continue
    }
    set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / 1e6}]
    set cost [expr {abs($arrival - $target) + $sram_tap_cost_per_mm * $distance}]
    if {$cost < $best_cost} {
      set best $candidate
      set best_cost $cost
    }
  }
  return $best
}

set buffer_master [$db findMaster $sram_clock_buffer]
set buffers {}
foreach pair $sram_clocks {
  lassign $pair inst net
  set registers [sram_registers $inst]
  set latency   [register_clock_arrival $registers]
  set target    [expr {$latency - $sram_clock_advance - $sram_buffer_delay}]
  set pin_box   [[$inst findITerm A_CLK] getBBox]
  set x         [$pin_box xCenter]
  set y         [$pin_box yCenter]
  lassign [best_tap $candidates $target $x $y] tap arrival

  set name   "sram_clock_[llength $buffers]"
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $tap
  [$buffer findITerm X] connect $output
  [$inst findITerm A_CLK] connect $output
  $buffer setLocation [expr {$x - [$buffer_master getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  lappend buffers [list $inst $buffer $registers $target $x $y]
}
detailed_placement
estimate_parasitics -placement

proc net_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [pin_late [iterm_pin $iterm]]
    }
  }
  return 0.0
}

# Each round measures the buffer's own delay (wire to the tap included) and
# picks the tap whose arrival leaves the planned advance after it.
for {set round 0} {$round < $sram_clock_rounds} {incr round} {
  set moved 0
  foreach entry $buffers {
    lassign $entry inst buffer registers target x y
    set input   [$buffer findITerm A]
    set latency [register_clock_arrival $registers]
    set sram    [pin_late [get_pins "[$inst getName]/A_CLK"]]
    set missing [expr {$sram_clock_advance - ($latency - $sram)}]
    if {abs($missing) <= $sram_clock_tolerance} {
      continue
    }
    set delay [expr {$sram - [net_arrival [$input getNet]]}]
    lassign [best_tap $candidates [expr {$latency - $sram_clock_advance - $delay}] $x $y [$input getNet]] tap
    if {[$input getNet] ne $tap} {
      $input disconnect
      $input connect $tap
      incr moved
    }
  }
  estimate_parasitics -placement
  puts "sram clock: round $round moved $moved buffers"
  if {$moved == 0} {
    break
  }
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
