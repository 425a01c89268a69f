# ============================================================================
# check_spares.tcl : spare cell clusters on the final layout
# ============================================================================

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl
source $root/flow/scan.tcl
source $root/flow/spare_common.tcl

foreach name {SPARES_DB SPARES_REPORT} {
  if {![info exists ::env($name)]} {
    error "check_spares: $name is not set"
  }
}
set database $::env(SPARES_DB)
set report   $::env(SPARES_REPORT)
foreach setting {spare_cells spare_tie_cell spare_tie_fanout spare_flop_pins spare_cluster_rows spare_channel_least
    spare_channel_pitch spare_strip_pitch spare_south_pitch spare_distance spare_map_step
    spare_bridge_unit spare_bridge_clusters spare_core_reset spare_bridge_reset} {
  if {![info exists $setting]} {
    error "check_spares: no setting $setting"
  }
}

set failures 0
set lines    {}

proc result {name ok detail} {
  global failures lines
  if {!$ok} {
    incr failures
  }
  lappend lines [format "%-5s %-24s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
}

# First few items of a list of faults, with the count of the rest.
proc first_faults {faults} {
  set text [join [lrange $faults 0 3] {, }]
  if {[llength $faults] > 4} {
    append text " and [expr {[llength $faults] - 4}] more"
  }
  return $text
}

read_db $database

set block [ord::get_db_block]

# ---------------------------------------------------------------- clusters
set clusters [dict create]
set strays   {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^spare_c([0-9]+)_} $name -> number]} {
    dict lappend clusters $number $inst
  } elseif {[string match spare_* $name]} {
    lappend strays $name
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[string match spare_* $name] && ![regexp {^spare_c[0-9]+_tie_[0-9]+$} $name]} {
    lappend strays $name
  }
}

# Centre of each cluster's cells.
set centres [dict create]
dict for {number insts} $clusters {
  set boxes [lmap inst $insts {$inst getBBox}]
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  dict set centres $number [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# ---------------------------------------------------------------- zones
set zones [spare_zones]
set counts [dict create]
foreach zone $zones {
  dict set counts [lindex $zone 0] 0
}
set outside {}
dict for {number centre} $centres {
  set zone [spare_zone_of {*}$centre $zones]
  if {$zone eq "outside"} {
    lappend outside spare_c$number
  } else {
    dict incr counts $zone
  }
}
set planned 0
foreach zone $zones {
  incr planned [spare_zone_least $zone]
}
set total [dict size $clusters]
result clusters [expr {$total >= $planned && $total > 0 && ![llength $outside]}] \
  "$total clusters, $planned planned[expr {[llength $outside] ? ", outside every zone: [first_faults $outside]" : ""}]"
foreach zone $zones {
  set name  [lindex $zone 0]
  set least [spare_zone_least $zone]
  set count [dict get $counts $name]
  result "zone $name" [expr {$count >= $least}] "$count clusters (least $least)"
}

# ---------------------------------------------------------------- contents
lassign [spare_layout] layout ties width
set expected [dict create]
foreach cell $layout {
  dict incr expected [[lindex $cell 1] getName]
}
set wrong {}
dict for {number insts} $clusters {
  set found [dict create]
  foreach inst $insts {
    dict incr found [[$inst getMaster] getName]
  }
  set faults {}
  foreach master [lsort -unique [concat [dict keys $expected] [dict keys $found]]] {
    set want [expr {[dict exists $expected $master] ? [dict get $expected $master] : 0}]
    set have [expr {[dict exists $found $master] ? [dict get $found $master] : 0}]
    if {$want != $have} {
      lappend faults "$have $master (want $want)"
    }
  }
  if {[llength $faults]} {
    lappend wrong "spare_c$number: [join $faults {, }]"
  }
}
set contents {}
foreach {master count} [concat $spare_cells [list $spare_tie_cell $ties]] {
  lappend contents "$count [regsub {^[a-z0-9]+_} $master {}]"
}
set contents [join $contents {, }]
result contents [expr {![llength $wrong] && ![llength $strays] && $total > 0}] \
  [expr {[llength $wrong] || [llength $strays] ? [first_faults [concat $wrong [lmap name $strays {list stray $name}]]] : \
  "$total of $total clusters hold exactly $contents"}]

# ---------------------------------------------------------------- ledger
# Spare gates that a change has used, one row each under the header. No
# ledger means no spare is used.
set used          [dict create]
set ledger_faults {}
set ledger        [expr {[info exists ::env(SPARES_LEDGER)] ? $::env(SPARES_LEDGER) : ""}]
set header        [join {instance cluster master change use} \t]
set changes       {}
if {$ledger ne "" && ![file isfile $ledger]} {
  lappend ledger_faults "no file $ledger"
} elseif {$ledger ne ""} {
  set file [open $ledger r]
  set rows [split [read -nonewline $file] \n]
  close $file
  if {[lindex $rows 0] ne $header} {
    lappend ledger_faults "line 1 is not the header"
  }
  set line 1
  foreach row [lrange $rows 1 end] {
    incr line
    set fields [split $row \t]
    if {[llength $fields] != 5 || "" in $fields} {
      lappend ledger_faults "line $line unparsable"
      continue
    }
    lassign $fields name cluster master_name change
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![regexp {^spare_c([0-9]+)_} $name -> number]} {
      lappend ledger_faults "no spare cell $name"
      continue
    }
    set master [$inst getMaster]
    if {[$master findMTerm CLK] ne "NULL"} {
      lappend ledger_faults "$name is a flop"
    } elseif {[$master getName] eq $spare_tie_cell} {
      lappend ledger_faults "$name is a tie cell"
    } elseif {$cluster ne $number} {
      lappend ledger_faults "$name in cluster $cluster, not $number"
    } elseif {$master_name ne [$master getName]} {
      lappend ledger_faults "$name as $master_name, not [$master getName]"
    } elseif {[dict exists $used $name]} {
      lappend ledger_faults "$name twice"
    } else {
      dict set used $name $number
      lappend changes $change
    }
  }
}
result ledger [expr {![llength $ledger_faults]}] \
  [expr {[llength $ledger_faults] ? [first_faults $ledger_faults] : $ledger eq "" ? "none given, so no spare cell may be in use" : \
  "$ledger: [dict size $used] used cells ([join [lsort -unique $changes] {, }])"}]

# ---------------------------------------------------------------- ties
# Every tied input of an unused cell on a net that a tie-low cell of its own
# cluster drives alone, within the fanout limit. An input of a cell outside
# the ledger that is open or on a driven net other than a tie is a use that
# the ledger does not record.
proc input_source {net} {
  if {[$net getSigType] in {POWER GROUND}} {
    return tie
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] in {INPUT INOUT}} {
      return signal
    }
  }
  set driver [net_driver $net]
  if {$driver eq ""} {
    return undriven
  }
  return [expr {[is_tie $driver] ? "tie" : "signal"}]
}

set tied       0
set untied     {}
set tie_nets   [dict create]
set gates      {}
set flops      {}
set tie_cells  {}
set unrecorded [dict create]
dict for {number insts} $clusters {
  foreach inst $insts {
    set master [$inst getMaster]
    if {[$master getName] eq $spare_tie_cell} {
      lappend tie_cells $inst
      continue
    }
    if {[$master findMTerm CLK] ne "NULL"} {
      lappend flops [list $number $inst]
    } else {
      lappend gates $inst
    }
    set in_use [dict exists $used [$inst getName]]
    foreach pin [spare_tied_pins $master] {
      set name "[$inst getName]/$pin"
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL" && !$in_use} {
        lappend untied "$name open"
        dict lappend unrecorded [$inst getName] $pin
        continue
      }
      if {$net eq "NULL"} {
        continue
      }
      set drivers {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend drivers [$iterm getInst]
        }
      }
      set driver [lindex $drivers 0]
      if {[llength $drivers] != 1 || [llength [$net getBTerms]] \
          || [[$driver getMaster] getName] ne $spare_tie_cell \
          || ![string match "spare_c${number}_*" [$driver getName]]} {
        if {!$in_use} {
          lappend untied "$name on [$net getName]"
          if {[input_source $net] ne "tie"} {
            dict lappend unrecorded [$inst getName] $pin
          }
        }
        continue
      }
      dict set tie_nets [$net getName] [$net getITerms]
      if {!$in_use} {
        incr tied
      }
    }
  }
}
set pins_expected 0
foreach cell $layout {
  incr pins_expected [llength [spare_tied_pins [lindex $cell 1]]]
}
set pins_expected [expr {$pins_expected * $total}]
dict for {name number} $used {
  incr pins_expected -[llength [spare_tied_pins [[$block findInst $name] getMaster]]]
}
set apart [expr {[dict size $used] ? ", [dict size $used] used cells apart" : ""}]
result tie_inputs [expr {![llength $untied] && $tied == $pins_expected && $tied > 0}] \
  [expr {[llength $untied] ? [first_faults $untied] : "$tied of $pins_expected inputs on a tie-low net of their own cluster$apart"}]

set widest 0
set crowded {}
dict for {name iterms} $tie_nets {
  set loads [expr {[llength $iterms] - 1}]
  set widest [expr {max($widest, $loads)}]
  if {$loads > $spare_tie_fanout} {
    lappend crowded "$name $loads"
  }
}
result tie_fanout [expr {![llength $crowded] && [dict size $tie_nets] > 0}] \
  [expr {[llength $crowded] ? [first_faults $crowded] : \
  "[dict size $tie_nets] tie nets, at most $widest loads (limit $spare_tie_fanout)"}]

# ---------------------------------------------------------------- outputs
set driven {}
set outputs 0
foreach inst [concat $gates [lmap flop $flops {lindex $flop 1}]] {
  if {[dict exists $used [$inst getName]]} {
    continue
  }
  foreach pin [spare_signal_pins [$inst getMaster] OUTPUT] {
    incr outputs
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      lappend driven "[$inst getName]/$pin on [$net getName]"
      dict lappend unrecorded [$inst getName] $pin
    }
  }
}
result outputs_open [expr {![llength $driven] && $outputs > 0}] \
  [expr {[llength $driven] ? [first_faults $driven] : "$outputs outputs without a net$apart"}]

# ---------------------------------------------------------------- dont touch
set loose {}
set kept  0
foreach inst [concat $gates $tie_cells] {
  if {[dict exists $used [$inst getName]]} {
    continue
  }
  incr kept
  if {![$inst isDoNotTouch]} {
    lappend loose [$inst getName]
  }
}
result dont_touch [expr {![llength $loose] && $kept > 0}] \
  [expr {[llength $loose] ? [first_faults $loose] : "$kept of $kept gates and tie cells dont_touch$apart"}]

# ---------------------------------------------------------------- unrecorded use
set uses {}
dict for {name pins} $unrecorded {
  lappend uses "$name ([join [lsort -unique $pins]])"
}
result unrecorded_use [expr {![llength $uses]}] \
  [expr {[llength $uses] ? "not in the ledger: [first_faults $uses]" : "no spare cell outside the ledger is connected"}]

# ---------------------------------------------------------------- used cells
# A used gate is free of dont_touch and drives a net with a load. An input
# may stay tied on purpose (a nor2 with one input tied low works as an
# inverter), which the ledger cannot show, so tied inputs pass as long as
# one input of the gate is on a signal net.
set used_faults {}
set on_signal   0
set still_tied  0
dict for {name number} $used {
  set inst        [$block findInst $name]
  set master      [$inst getMaster]
  set faults      {}
  set unconnected 1
  foreach pin [spare_signal_pins $master OUTPUT] {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      lappend faults "$name/$pin open"
      continue
    }
    set unconnected 0
    set loads       0
    set drivers     0
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "OUTPUT"} {
        incr loads
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        incr drivers
      } elseif {[$iterm isInputSignal] && [$iterm getInst] ne $inst} {
        incr loads
      }
    }
    if {!$loads} {
      lappend faults "$name/$pin on [$net getName] without a load"
    } elseif {$drivers != 1} {
      lappend faults "$name/$pin on [$net getName] with $drivers drivers"
    }
  }
  set signal 0
  set tie    0
  foreach pin [spare_tied_pins $master] {
    set net [[$inst findITerm $pin] getNet]
    set kind [expr {$net eq "NULL" ? "open" : [input_source $net]}]
    switch $kind {
      signal {incr signal}
      tie    {incr tie}
      default {lappend faults "$name/$pin $kind"}
    }
  }
  if {!$signal} {
    lappend faults "$name with every input tied"
  }
  if {[$inst isDoNotTouch]} {
    lappend faults "$name dont_touch"
  }
  # A row for a gate that the layout never touched is reported as such.
  if {$unconnected && !$signal && $tie == [llength [spare_tied_pins $master]] && [$inst isDoNotTouch]} {
    set faults [list "$name left unused (inputs tied, output open)"]
  }
  set used_faults [concat $used_faults $faults]
  incr on_signal  $signal
  incr still_tied $tie
}
result used_cells [expr {![llength $used_faults]}] \
  [expr {[llength $used_faults] ? [first_faults $used_faults] : ![dict size $used] ? "no cell in the ledger" : \
  "[dict size $used] used gates free of dont_touch and driving a load, $on_signal inputs on signal nets, $still_tied left tied"}]

set by_cluster [dict create]
foreach name [lsort -dictionary [dict keys $used]] {
  dict lappend by_cluster [dict get $used $name] [regsub {^spare_c[0-9]+_} $name {}]
}
set listed {}
foreach number [lsort -integer [dict keys $by_cluster]] {
  set kinds [dict get $by_cluster $number]
  lappend listed "spare_c$number [llength $kinds] ([join $kinds])"
}
result clusters_used 1 \
  [expr {[llength $listed] ? "[llength $listed] of $total clusters: [join $listed {, }]" : "none of $total clusters"}]

# ---------------------------------------------------------------- domains
# The bridge clusters are those nearest the bridge's cells.
set numbers [dict keys $centres]
set bridge  {}
if {[catch {spare_nearest $spare_bridge_unit [dict values $centres] $spare_bridge_clusters} nearest]} {
  set detail $nearest
} else {
  set bridge [lmap index [lindex $nearest 0] {lindex $numbers $index}]
  set detail [expr {[llength $bridge] ? "[join [lmap number $bridge {list spare_c$number}] { and }] nearest the cells of $spare_bridge_unit" : \
    "no cluster near the cells of $spare_bridge_unit"}]
}
result bridge_clusters [expr {[llength $bridge] == $spare_bridge_clusters}] $detail

# ---------------------------------------------------------------- clocks
# Back from each spare flop's clock pin through buffers and clock gates to
# a port.
proc clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return "open"
    }
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return "port [[lindex $ports 0] getName]"
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return "undriven [$net getName]"
    }
    set master [$driver getMaster]
    if {[$master findMTerm GCLK] ne "NULL"} {
      set iterm [$driver findITerm CLK]
    } elseif {[spare_path_kind $master] eq "buffer"} {
      set iterm [signal_iterm $driver 0]
    } else {
      return "[$driver getName] ([$master getName])"
    }
  }
  return "no port within 64 cells"
}

set on_clock  0
set on_bridge 0
set bad_clock {}
foreach flop $flops {
  lassign $flop number inst
  set want [expr {$number in $bridge ? $axi_clock_port : $clock_port}]
  set source [clock_source [$inst findITerm CLK]]
  if {$source ne "port $want"} {
    lappend bad_clock "[$inst getName] from $source, not $want"
  } elseif {$want eq $clock_port} {
    incr on_clock
  } else {
    incr on_bridge
  }
}
result spare_clocks [expr {![llength $bad_clock] && [llength $flops] == $total && $total > 0}] \
  [expr {[llength $bad_clock] ? [first_faults $bad_clock] : \
  "$on_clock flops on $clock_port, $on_bridge on $axi_clock_port, through buffers and clock gates"}]

# ---------------------------------------------------------------- resets
# Back from each spare flop's reset pin through buffers to the output of the
# synchronizer's test mux, which is found forward from the synchronizer
# through the buffers that repair put in. Inverters are taken in pairs only.
proc sync_outputs {unit} {
  set outputs [dict create]
  set seen    [dict create]
  set queue   [lmap net [spare_unit_outputs $unit] {list $net 0}]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net depth
    if {[dict exists $seen [$net getId]] || $depth > 16} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set kind [spare_path_kind [[$iterm getInst] getMaster]]
      set output [signal_iterm [$iterm getInst] 1]
      if {$kind ni {buffer inverter mux} || $output eq "" || [$output getNet] eq "NULL"} {
        continue
      }
      if {$kind eq "mux"} {
        if {[[$iterm getMTerm] getName] ne "S"} {
          dict set outputs [[$output getNet] getId] 1
        }
      } else {
        lappend queue [list [$output getNet] [expr {$depth + 1}]]
      }
    }
  }
  return $outputs
}

proc reset_source {iterm targets} {
  set inverters 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return "open"
    }
    if {[dict exists $targets [$net getId]]} {
      return [expr {$inverters % 2 ? "an odd count of inverters" : "ok $inverters"}]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return "undriven [$net getName]"
    }
    set kind [spare_path_kind [$driver getMaster]]
    if {$kind eq "inverter"} {
      incr inverters
    } elseif {$kind ne "buffer"} {
      return "[$driver getName] ([[$driver getMaster] getName])"
    }
    set iterm [signal_iterm $driver 0]
  }
  return "no synchronizer within 64 cells"
}

set core_targets   [sync_outputs $spare_core_reset]
set bridge_targets [sync_outputs $spare_bridge_reset]
set on_core    0
set on_bridge  0
set inverted   0
set bad_reset  {}
foreach flop $flops {
  lassign $flop number inst
  set unit [expr {$number in $bridge ? $spare_bridge_reset : $spare_core_reset}]
  set targets [expr {$number in $bridge ? $bridge_targets : $core_targets}]
  set source [reset_source [$inst findITerm $reset_pin] $targets]
  if {![string match "ok *" $source]} {
    lappend bad_reset "[$inst getName] from $source, not $unit"
  } else {
    incr inverted [lindex $source 1]
    if {$unit eq $spare_core_reset} {
      incr on_core
    } else {
      incr on_bridge
    }
  }
}
result spare_resets [expr {![llength $bad_reset] && [dict size $core_targets] && [dict size $bridge_targets] && [llength $flops] > 0}] \
  [expr {[llength $bad_reset] ? [first_faults $bad_reset] : \
  "$on_core flops on $spare_core_reset, $on_bridge on $spare_bridge_reset, through buffers ($inverted inverters, in pairs)"}]

# ---------------------------------------------------------------- padding
# One free site each side of every spare flop. Fill does not count.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rows [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match *fill* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
}
set tight {}
foreach flop $flops {
  set inst [lindex $flop 1]
  set box  [$inst getBBox]
  set left  [expr {[$box xMin] - $padding_sites * $site_width}]
  set right [expr {[$box xMax] + $padding_sites * $site_width}]
  foreach cell [dict get $rows [$box yMin]] {
    lassign $cell x0 x1 name
    if {$name ne [$inst getName] && $x0 < $right && $x1 > $left} {
      lappend tight "[$inst getName] next to $name"
    }
  }
}
result flop_padding [expr {![llength $tight] && [llength $flops] > 0}] \
  [expr {[llength $tight] ? [first_faults $tight] : "[llength $flops] spare flops with $padding_sites free site each side"}]

# ---------------------------------------------------------------- scan
set chained {}
foreach flop $flops {
  set inst [lindex $flop 1]
  foreach pin {SCE SCD} {
    set net [[$inst findITerm $pin] getNet]
    set driver [expr {$net eq "NULL" ? "" : [net_driver $net]}]
    if {$driver eq "" || [[$driver getMaster] getName] ne $spare_tie_cell} {
      lappend chained "[$inst getName]/$pin"
    }
  }
  foreach pin [spare_signal_pins [$inst getMaster] OUTPUT] {
    if {[[$inst findITerm $pin] getNet] ne "NULL"} {
      lappend chained "[$inst getName]/$pin"
    }
  }
}
result spare_scan [expr {![llength $chained] && [llength $flops] > 0}] \
  [expr {[llength $chained] ? [first_faults $chained] : \
  "[llength $flops] spare flops off the chains (SCE and SCD tied low, outputs open)"}]

# ---------------------------------------------------------------- distance
# From every row site, the shortest path around the SRAMs to a cluster.
spare_map_init $spare_map_step
spare_map_add [dict values $centres]
lassign [spare_map_worst] worst worst_x worst_y sites
set farthest [expr {$worst < $spare_map::far ? [format "%.1f um from a cluster" [spare_um $worst]] : "out of reach of every cluster"}]
result distance [expr {$worst >= 0 && $worst <= [spare_dbu $spare_distance] && $sites > 0}] \
  [format "farthest row site %s at (%.1f, %.1f) um, bound %.0f um, %d sites on a %.0f um grid" \
  $farthest [spare_um $worst_x] [spare_um $worst_y] $spare_distance $sites $spare_map_step]

# The same map from the clusters whose gates are all still unused, counting
# unrecorded uses too. It is reported only, as the bound above holds for
# the clusters as placed.
set taken [dict values $used]
foreach name [dict keys $unrecorded] {
  regexp {^spare_c([0-9]+)_} $name -> number
  lappend taken $number
}
set whole {}
dict for {number centre} $centres {
  if {$number ni $taken} {
    lappend whole $centre
  }
}
if {[llength $whole] < $total} {
  spare_map_init $spare_map_step
  spare_map_add $whole
  lassign [spare_map_worst] worst worst_x worst_y sites
}
set farthest [expr {$worst < $spare_map::far ? [format "%.1f um from an unused cluster" [spare_um $worst]] : "out of reach of every unused cluster"}]
result distance_left 1 \
  [format "farthest row site %s at (%.1f, %.1f) um, %d of %d clusters unused, reported only" \
  $farthest [spare_um $worst_x] [spare_um $worst_y] [llength $whole] $total]

# ---------------------------------------------------------------- area
set spare_count 0
set spare_area  0.0
set cell_count  0
set cell_area   0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match *fill* [$master getName]]} {
    continue
  }
  set area [expr {[spare_um [$master getWidth]] * [spare_um [$master getHeight]]}]
  incr cell_count
  set cell_area [expr {$cell_area + $area}]
  if {[string match spare_* [$inst getName]]} {
    incr spare_count
    set spare_area [expr {$spare_area + $area}]
  }
}
result spare_area [expr {$spare_count > 0}] \
  [format "%d spare cells of %d placed cells (%.2f %%), %.0f of %.0f um2 (%.2f %%)" $spare_count $cell_count \
  [expr {100.0 * $spare_count / max(1, $cell_count)}] $spare_area $cell_area [expr {100 * $spare_area / max(1.0, $cell_area)}]]

# ---------------------------------------------------------------- verdict
set verdict [expr {$failures ? "spare check FAILED ($failures)" : "spare check passed"}]
lappend lines $verdict
file mkdir [file dirname $report]
set file [open $report w]
puts $file "database $database"
puts $file [join $lines \n]
close $file
puts [join $lines \n]
if {$failures} {
  exit 1
}
