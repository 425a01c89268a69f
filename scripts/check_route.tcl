# ============================================================================
# check_route.tcl : routed block against the CI flow criteria
# ============================================================================

set root     [file dirname [file dirname [file normalize [info script]]]]
set build    [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/coadd"}]
set database [expr {[info exists ::env(ROUTE_DB)] ? $::env(ROUTE_DB) : "$build/eco/coadd.odb"}]
set drc_file [expr {[info exists ::env(ROUTE_DRC)] ? $::env(ROUTE_DRC) : "$build/route/drc.rpt"}]
set timing   [expr {[info exists ::env(ROUTE_TIMING)] ? $::env(ROUTE_TIMING) : "$build/eco/timing.rpt"}]
set pending  [expr {[info exists ::env(ROUTE_PENDING)] ? $::env(ROUTE_PENDING) : "$root/signoff/pending"}]
set report   [expr {[info exists ::env(ROUTE_REPORT)] ? $::env(ROUTE_REPORT) : "$build/route/check_route.rpt"}]

set failures 0
set lines    {}

proc result {name ok detail} {
  global failures lines
  if {!$ok} {
    incr failures
  }
  lappend lines [format "%-5s %-20s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
}

# A missing input is a failure, never a pass.
foreach file [list $database $drc_file $timing $pending] {
  if {![file readable $file]} {
    puts "FAIL  input                missing $file"
    exit 2
  }
}

# ---------------------------------------------------------------- pending rows
set pending_keys {}
set handle [open $pending]
foreach row [split [read $handle] "\n"] {
  if {[regexp {^\s*(#|$)} $row]} {
    continue
  }
  lappend pending_keys [lindex [split [string trim $row]] 0]
}
close $handle

proc listed {key} {
  global pending_keys
  foreach pattern $pending_keys {
    if {[string match $pattern $key]} {
      return 1
    }
  }
  return 0
}

# ---------------------------------------------------------------- database
read_db $database
set block [ord::get_db_block]

# ---------------------------------------------------------------- unrouted nets
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set terminals [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$terminals >= 2 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
result unrouted [expr {[llength $unrouted] == 0}] \
  "[llength $unrouted] nets with two or more pins and no wire [lrange $unrouted 0 4]"

# ---------------------------------------------------------------- supplies
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result supplies [expr {[llength $floating] == 0}] \
  "[llength $floating] supply pins on no net [lrange $floating 0 4]"

# ---------------------------------------------------------------- macros
set illegal {}
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] \
    && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  if {![$inst isFixed] || !$inside || [$inst getOrient] ni {R0 MX}} {
    lappend illegal [$inst getName]
  }
}
result macros [expr {[llength $illegal] == 0}] "[llength $illegal] macros unfixed, outside the core or turned"

# ---------------------------------------------------------------- router violations
set handle [open $drc_file]
set markers [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
result router_drc [expr {$markers == 0 || [listed coadd:routing]}] "$markers markers in [file tail $drc_file]"

# ---------------------------------------------------------------- slack
set handle [open $timing]
set text [read $handle]
close $handle
if {![regexp -line {^worst slack max\s+(\S+)} $text -> setup] \
    || ![regexp -line {^worst slack min\s+(\S+)} $text -> hold]} {
  puts "FAIL  timing               no worst slack lines in $timing"
  exit 2
}
result setup [expr {$setup >= 0 || [listed coadd:slack]}] "worst setup slack $setup ns"
result hold  [expr {$hold >= 0 || [listed coadd:slack]}] "worst hold slack $hold ns"

# ---------------------------------------------------------------- report
set handle [open $report w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
if {$failures > 0} {
  puts "route check failed: $failures items"
  exit 1
}
puts "route check passed"
