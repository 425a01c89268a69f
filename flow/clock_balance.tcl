# ============================================================================
# clock_balance.tcl : tree buffer sizes that trim the routed skew
# ============================================================================

# The tree builder balances its tree on straight wires, and routes that
# go round the SRAM stacks come out two to three times longer. Measured on
# global routes, which take the detours, the skew is 0.45 ns at slow where
# the builder reported 0.10 ns. A buffer's size moves its branch, and a
# little its siblings through the load on their common net. Buffers on the
# paths to the earliest and latest registers are resized one at a time,
# each time the move that lowers the skew most at the worse corner against
# its aim, until none lowers it or the skew is a share of the aim. A move
# keeps the buffer's output slew and its input net's capacitance within
# bounds. Derates must be off while the plan runs.

# Tree from the clock port: each register clock pin with the resizable
# buffers on its path, and each buffer with the registers that its size
# moves (those below its parent). SRAM clock buffers keep their size.
proc balance_tree {} {
  global clock_port clock_gate_cell cts_buffers
  global balance_pins balance_paths balance_moved
  set block [ord::get_db_block]
  set balance_pins {}
  set balance_paths [dict create]
  set below [dict create]
  set parent_of [dict create]
  set stack [list [list [[$block findBTerm $clock_port] getNet] {} ""]]
  while {[llength $stack]} {
    set item [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    lassign $item net path parent
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      set name   [$inst getName]
      if {[$master isBlock] || [$master getType] eq "CORE_ANTENNACELL"} {
        continue
      } elseif {[$master getName] eq $clock_gate_cell} {
        lappend stack [list [[$inst findITerm GCLK] getNet] $path $name]
      } elseif {[$master isSequential]} {
        set pin "$name/[[$iterm getMTerm] getName]"
        lappend balance_pins $pin
        dict set balance_paths $pin $path
        foreach cell [concat $path [list $parent]] {
          dict lappend below $cell $pin
        }
      } elseif {[$master getName] in $cts_buffers} {
        set output [[$inst findITerm X] getNet]
        set sram 0
        foreach load [$output getITerms] {
          if {[$load isInputSignal] && [[[$load getInst] getMaster] isBlock]} {
            set sram 1
          }
        }
        if {$sram} {
          continue
        }
        dict set parent_of $name $parent
        lappend stack [list $output [concat $path [list $name]] $name]
      }
    }
  }
  set balance_moved [dict create]
  dict for {name parent} $parent_of {
    dict set balance_moved $name [expr {[dict exists $below $parent] ? [dict get $below $parent] : $balance_pins}]
  }
}

proc balance_read {pins} {
  set values [dict create]
  foreach pin $pins {
    set object [get_pins $pin]
    dict set values $pin [list [get_property $object arrival_max_rise] [get_property $object arrival_min_rise]]
  }
  return $values
}

# Skew at slow and fast over the arrivals, with some replaced, and the
# mean arrival at slow.
proc balance_skew {arrivals {changed {}}} {
  set low_slow 1e9
  set high_slow -1e9
  set low_fast 1e9
  set high_fast -1e9
  set total 0.0
  dict for {pin value} $arrivals {
    if {[dict exists $changed $pin]} {
      set value [dict get $changed $pin]
    }
    lassign $value slow fast
    set low_slow  [expr {min($low_slow, $slow)}]
    set high_slow [expr {max($high_slow, $slow)}]
    set low_fast  [expr {min($low_fast, $fast)}]
    set high_fast [expr {max($high_fast, $fast)}]
    set total     [expr {$total + $slow}]
  }
  return [list [expr {$high_slow - $low_slow}] [expr {$high_fast - $low_fast}] $low_slow $high_slow $low_fast $high_fast \
    [expr {$total / max(1, [dict size $arrivals])}]]
}

# The worst share of the aim. An aim may also bound the mean arrival.
proc balance_score {skews aim} {
  set score [expr {max([lindex $skews 0] / [dict get $aim slow], [lindex $skews 1] / [dict get $aim fast])}]
  if {[dict exists $aim mean]} {
    set score [expr {max($score, [lindex $skews 6] / [dict get $aim mean])}]
  }
  return $score
}

# Plans the moves as {buffer master} pairs and leaves the sizes as found.
# The aim is a dict of slow and fast skews, and the plan stops at the share
# stop of it.
proc balance_plan {aim stop} {
  global balance_pins balance_paths balance_moved cts_buffers
  global clock_balance_rounds clock_balance_slew clock_balance_edge clock_balance_cap
  balance_tree
  set arrivals [balance_read $balance_pins]
  set skews [balance_skew $arrivals]
  set score [balance_score $skews $aim]
  puts [format "balance: start, skew %.3f ns at slow, %.3f ns at fast, mean %.3f ns at slow" \
    {*}[lrange $skews 0 1] [lindex $skews 6]]
  set original [dict create]
  set moves [dict create]
  set corner [sta::find_corner slow]
  for {set round 1} {$round <= $clock_balance_rounds && $score > $stop} {incr round} {
    lassign $skews skew_slow skew_fast low_slow high_slow low_fast high_fast

    # Buffers on the paths to the registers at either end, at either corner
    set candidates [dict create]
    dict for {pin value} $arrivals {
      lassign $value slow fast
      if {$slow < $low_slow + $clock_balance_edge || $slow > $high_slow - $clock_balance_edge ||
          $fast < $low_fast + $clock_balance_edge || $fast > $high_fast - $clock_balance_edge} {
        foreach cell [dict get $balance_paths $pin] {
          dict set candidates $cell 1
        }
      }
    }

    set best ""
    set best_score $score
    foreach cell [dict keys $candidates] {
      set inst [[ord::get_db_block] findInst $cell]
      set current [[$inst getMaster] getName]
      foreach master $cts_buffers {
        if {$master eq $current} {
          continue
        }
        replace_cell $cell $master
        set input_net [[[[ord::get_db_block] findInst $cell] findITerm A] getNet]
        set input_cap [expr {[[sta::find_net [$input_net getName]] capacitance $corner max] * 1e12}]
        if {[get_property [get_pins $cell/X] slew_max_rise] <= $clock_balance_slew && $input_cap <= $clock_balance_cap} {
          set changed [balance_read [dict get $balance_moved $cell]]
          set trial [balance_skew $arrivals $changed]
          set trial_score [balance_score $trial $aim]
          if {$trial_score < $best_score - 1e-4} {
            set best [list $cell $master $changed $trial]
            set best_score $trial_score
          }
        }
        replace_cell $cell $current
      }
    }
    if {$best eq ""} {
      break
    }
    lassign $best cell master changed skews
    if {![dict exists $original $cell]} {
      dict set original $cell [[[[ord::get_db_block] findInst $cell] getMaster] getName]
    }
    replace_cell $cell $master
    dict set moves $cell $master
    set arrivals [dict merge $arrivals $changed]
    set score $best_score
    puts [format "balance: round %d, %s to %s, skew %.3f ns at slow, %.3f ns at fast, mean %.3f ns" \
      $round $cell $master {*}[lrange $skews 0 1] [lindex $skews 6]]
  }

  dict for {cell master} $original {
    replace_cell $cell $master
  }
  set plan {}
  dict for {cell master} $moves {
    if {$master ne [dict get $original $cell]} {
      lappend plan [list $cell $master]
    }
  }
  return $plan
}

proc balance_apply {plan} {
  foreach move $plan {
    replace_cell {*}$move
  }
  return [llength $plan]
}

# A plan is judged on the routes before it, and once applied its cells are
# legalized and the global routes change with them: on release 4.0's first
# layout a plan of 0.263 ns at slow read about 0.49 ns on the new routes.
# Each pass here applies a plan, routes the whole design again and
# measures. A pass that does not lower the score is taken back and ends the
# balance. Derates must be off.
proc balance_passes {aim stop passes} {
  global balance_pins
  balance_tree
  set skews [balance_skew [balance_read $balance_pins]]
  set score [balance_score $skews $aim]
  for {set pass 1} {$pass <= $passes && $score > $stop} {incr pass} {
    set plan [balance_plan $aim $stop]
    if {![llength $plan]} {
      break
    }
    set undo {}
    foreach move $plan {
      set cell [lindex $move 0]
      lappend undo [list $cell [[[[ord::get_db_block] findInst $cell] getMaster] getName]]
    }
    balance_apply $plan
    detailed_placement
    balance_reroute
    balance_tree
    set skews [balance_skew [balance_read $balance_pins]]
    set measured [balance_score $skews $aim]
    puts [format "balance: pass %d, %d buffers resized, on new routes skew %.3f ns at slow, %.3f ns at fast, mean %.3f ns" \
      $pass [llength $plan] {*}[lrange $skews 0 1] [lindex $skews 6]]
    if {$measured >= $score} {
      balance_apply $undo
      detailed_placement
      balance_reroute
      puts "balance: pass $pass taken back"
      break
    }
    set score $measured
  }
  return $score
}

proc balance_reroute {} {
  global route_adjustments
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -allow_congestion
  estimate_parasitics -global_routing
}

# ---------------------------------------------------------------- arrivals
# Every pin on a clock net with its latest rising arrival and its net's
# capacitance, for comparing the global-route estimate with extraction.
proc write_clock_arrivals {path note} {
  set block [ord::get_db_block]
  set out [open $path w]
  puts $out "# clock pin arrivals at slow, $note"
  puts $out "net\tpin\tdirection\tmaster\tarrival_ns\tcapacitance_pf\tx_um\ty_um"
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set sta_net [get_nets -quiet [$net getName]]
    set cap [expr {[llength $sta_net] ? [get_property $sta_net capacitance] : ""}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin  [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {![llength $pin]} {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      lassign [$inst getLocation] x y
      puts $out [join [list [$net getName] [get_full_name $pin] [expr {[$iterm isOutputSignal] ? "out" : "in"}] \
        [[$inst getMaster] getName] [expr {$arrival eq "" ? "" : [format %.4f $arrival]}] $cap \
        [format %.2f [um $x]] [format %.2f [um $y]]] \t]
      incr count
    }
  }
  close $out
  puts "clock arrivals: $count pins written to $path"
}
