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

# The registers of the core clock, against whose mean arrival the advance
# is measured, as the clock figures measure it on the final layout. Aimed
# at 1.0 ns before the mean of each SRAM's own registers, the advance on the
# final layout came out 0.68 to 1.07 ns against the clock's mean.
proc clock_registers {} {
  global clock_port
  set registers {}
  foreach pin [all_registers -clock_pins -rise_clock [get_clocks $clock_port]] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master findMTerm CLK] eq "NULL" || [$master findMTerm GCLK] ne "NULL"} {
      continue
    }
    lappend registers $inst
  }
  return $registers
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

# The tap whose arrival, with the buffer's delay, lies nearest the goal.
# The buffer stands beside its tap and drives the wire to the SRAM, so its
# delay grows with the tap's distance from the SRAM's clock pin: a fixed
# part and a part for each mm, which the rounds below measure.
proc best_tap {candidates goal x y fixed per_mm {current ""}} {
  global sram_tap_cost_per_mm tap_fanout_limit
  set best ""
  set best_cost 1e9
  foreach candidate $candidates {
    lassign $candidate tap arrival tap_x tap_y
    if {$tap ne $current && [tap_loads $tap] >= $tap_fanout_limit} {
      continue
    }
    set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / 1e6}]
    set reach [expr {$arrival + $fixed + $per_mm * $distance}]
    set cost [expr {abs($reach - $goal) + $sram_tap_cost_per_mm * $distance}]
    if {$cost < $best_cost} {
      set best $candidate
      set best_cost $cost
    }
  }
  return $best
}

proc candidate_distance {candidates tap x y} {
  foreach candidate $candidates {
    lassign $candidate net arrival tap_x tap_y
    if {$net eq $tap} {
      return [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / 1e6}]
    }
  }
  return 0.0
}

# The buffer stands beside its tap's driver and drives the wire to the
# SRAM's clock pin itself. Placed at the SRAM, it hung 1.4 to 3.1 mm of
# routed wire on the tap, an upper net of the register tree: that net rose
# to 0.41 pF and its other branches arrived late.
proc place_beside_tap {buffer tap} {
  set box ""
  foreach iterm [$tap getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
    }
  }
  if {$box eq ""} {
    error "sram clock: tap [$tap getName] has no driver"
  }
  $buffer setLocation [$box xMax] [$box yMin]
  $buffer setPlacementStatus PLACED
}

set buffer_master [$db findMaster $sram_clock_buffer]
set core_registers [clock_registers]
set core_latency   [register_clock_arrival $core_registers]
set buffers {}
foreach pair $sram_clocks {
  lassign $pair inst net
  set registers $core_registers
  set latency   $core_latency
  set target    [expr {$latency - $sram_clock_advance}]
  set pin_box   [[$inst findITerm A_CLK] getBBox]
  set x         [$pin_box xCenter]
  set y         [$pin_box yCenter]
  lassign [best_tap $candidates $target $x $y $sram_buffer_delay $sram_wire_delay_per_mm] tap arrival

  set name   "sram_clock_[llength $buffers]"
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $tap
  [$buffer findITerm X] connect $output
  [$inst findITerm A_CLK] connect $output
  place_beside_tap $buffer $tap
  lappend buffers [list $inst $buffer $registers $target $x $y]
}
detailed_placement

# The rounds measure the SRAM clocks on global routes. Measured on the
# placement estimate, the buffers were aimed at 1.0 ns of advance and the
# routed layout gave 0.62 to 1.05 ns: a wire that reaches an SRAM inside a
# stack routes round the stacks, two to three times its estimate.
proc measure_on_routes {} {
  global route_adjustments
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route
  estimate_parasitics -global_routing
}
measure_on_routes

proc net_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [pin_late [iterm_pin $iterm]]
    }
  }
  return 0.0
}

# Each round measures the buffer's delay to the SRAM pin, takes the part of
# it above the buffer's own delay as the wire's share for each mm of the
# tap's distance, and picks the tap whose arrival with that delay leaves the
# planned advance. A buffer whose tap keeps changing ends on the tap of its
# best round.
set kept [dict create]
for {set round 0} {$round <= $sram_clock_rounds} {incr round} {
  set moved 0
  set core_latency [register_clock_arrival $core_registers]
  foreach entry $buffers {
    lassign $entry inst buffer registers target x y
    set input   [$buffer findITerm A]
    set latency $core_latency
    set sram    [pin_late [get_pins "[$inst getName]/A_CLK"]]
    set missing [expr {$sram_clock_advance - ($latency - $sram)}]
    set name    [$buffer getName]
    if {![dict exists $kept $name] || abs($missing) < [lindex [dict get $kept $name] 0]} {
      dict set kept $name [list [expr {abs($missing)}] [$input getNet]]
    }
    if {$round == $sram_clock_rounds} {
      set tap [lindex [dict get $kept $name] 1]
    } elseif {abs($missing) <= $sram_clock_tolerance} {
      continue
    } else {
      set current  [$input getNet]
      set delay    [expr {$sram - [net_arrival $current]}]
      set distance [candidate_distance $candidates $current $x $y]
      set per_mm   [expr {$distance > 0.05 ? max(0.0, ($delay - $sram_buffer_delay) / $distance) : $sram_wire_delay_per_mm}]
      lassign [best_tap $candidates [expr {$latency - $sram_clock_advance}] $x $y $sram_buffer_delay $per_mm $current] tap
    }
    if {[$input getNet] ne $tap} {
      $input disconnect
      $input connect $tap
      place_beside_tap $buffer $tap
      incr moved
    }
  }
  puts "sram clock: round $round moved $moved buffers"
  if {$moved == 0} {
    break
  }
  detailed_placement
  measure_on_routes
}
estimate_parasitics -placement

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
