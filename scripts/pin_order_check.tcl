# ============================================================================
# pin_order_check.tcl : layout pins against the committed pin order
# ============================================================================

set script_dir [file dirname [file normalize [info script]]]
set flow_dir   [file normalize $script_dir/../flow]

set def_file $::env(PIN_ORDER_DEF)
set order    $::env(PIN_ORDER_FILE)
set report   $::env(PIN_ORDER_REPORT)

# Positions agree to the database unit.
set tolerance 0.001
set shown     20

proc stop_check {message} {
  global report
  puts stderr "pin_order_check: FAIL, $message"
  catch {
    set channel [open $report w]
    puts $channel "pin_order_check: FAIL, $message"
    close $channel
  }
  exit 2
}

# ---------------------------------------------------------------- committed file
if {![file readable $order]} {
  stop_check "missing pin-order file $order"
}
set channel [open $order]
set committed [dict create]
set number 0
while {[gets $channel line] >= 0} {
  incr number
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {[llength $line] != 6 || ![string is integer -strict [lindex $line 1]] \
      || ![string is double -strict [lindex $line 4]] || ![string is double -strict [lindex $line 5]]} {
    stop_check "$order line $number is not 'edge index port layer x y': $line"
  }
  lassign $line edge index name layer x y
  if {[dict exists $committed $name]} {
    stop_check "$order lists $name twice"
  }
  dict set committed $name [list $edge $index $layer $x $y]
}
close $channel
if {[dict size $committed] == 0} {
  stop_check "$order lists no pins"
}

# ---------------------------------------------------------------- layout
# The settings also name files under FLOW_HOME, which this check does not
# read.
if {![info exists ::env(FLOW_HOME)]} {
  set ::env(FLOW_HOME) ""
}
if {[catch {source $flow_dir/settings.tcl} message]} {
  stop_check "cannot read $flow_dir/settings.tcl: $message"
}
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
if {![file readable $def_file]} {
  stop_check "missing layout $def_file"
}
if {[catch {read_def $def_file} message]} {
  stop_check "cannot read $def_file: $message"
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set placed [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  set name [$bterm getName]
  if {[llength $boxes] != 1} {
    dict set placed $name [list none 0 none 0 0]
    continue
  }
  set box [lindex $boxes 0]
  set edge inside
  foreach {side touches} [list \
      south [expr {[$box yMin] == [$die yMin]}] west [expr {[$box xMin] == [$die xMin]}] \
      north [expr {[$box yMax] == [$die yMax]}] east [expr {[$box xMax] == [$die xMax]}]] {
    if {$touches} {
      set edge $side
      break
    }
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  dict set placed $name [list $edge 0 [[$box getTechLayer] getName] $x $y]
}

# Rank along each edge: x on the south and north edges, y on the others.
foreach edge {south west north east} {
  set axis [expr {$edge in {south north} ? 3 : 4}]
  set members {}
  dict for {name info} $placed {
    if {[lindex $info 0] eq $edge} {
      lappend members [list $name [lindex $info $axis]]
    }
  }
  set rank 0
  foreach member [lsort -real -index 1 $members] {
    dict set placed [lindex $member 0] [lreplace [dict get $placed [lindex $member 0]] 1 1 $rank]
    incr rank
  }
}

# ---------------------------------------------------------------- compare
set faults {}
dict for {name info} $placed {
  lassign $info edge index layer x y
  if {![dict exists $committed $name]} {
    lappend faults "$name: placed on the $edge edge but not in the pin order"
    continue
  }
  lassign [dict get $committed $name] want_edge want_index want_layer want_x want_y
  if {$edge ne $want_edge} {
    lappend faults "$name: on the $edge edge, the pin order has $want_edge"
  }
  if {$index != $want_index} {
    lappend faults "$name: position $index along the edge, the pin order has $want_index"
  }
  if {$layer ne $want_layer} {
    lappend faults "$name: on $layer, the pin order has $want_layer"
  }
  if {abs($x - $want_x) > $tolerance || abs($y - $want_y) > $tolerance} {
    lappend faults [format "%s: at (%.3f %.3f), the pin order has (%.3f %.3f)" $name $x $y $want_x $want_y]
  }
}
dict for {name info} $committed {
  if {![dict exists $placed $name]} {
    lappend faults "$name: in the pin order but not a port of the layout"
  }
}

set counts {}
foreach edge {south west north east} {
  lappend counts "$edge [llength [lsearch -all -index 0 [dict values $placed] $edge]]"
}
set lines [list "Pin order of [$block getName] against $order" "" \
  [format "%-14s %s" layout $def_file] \
  [format "%-14s %s" "pins placed" "[dict size $placed] ([join $counts {, }])"] \
  [format "%-14s %s" "pins listed" [dict size $committed]] \
  [format "%-14s %s" faults [llength $faults]] ""]
foreach fault [lrange $faults 0 [expr {$shown - 1}]] {
  lappend lines "  $fault"
}
if {[llength $faults] == 0} {
  lappend lines "pin_order_check: PASS"
} else {
  lappend lines "pin_order_check: FAIL, [llength $faults] faults"
}
set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
exit [expr {[llength $faults] > 0}]
