# ============================================================================
# check_srams.tcl : SRAM places against the integration notes
# ============================================================================

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl

foreach name {SRAMS_DB SRAMS_DOC SRAMS_REPORT} {
  if {![info exists ::env($name)]} {
    error "check_srams: $name is not set"
  }
}
set database $::env(SRAMS_DB)
set document $::env(SRAMS_DOC)
set report   $::env(SRAMS_REPORT)

set failures 0
set lines    {}

proc result {name ok detail} {
  global failures lines
  if {!$ok} {
    incr failures
  }
  lappend lines [format "%-5s %-22s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
}

# ---------------------------------------------------------------- SRAM queries
source $root/flow/sram_roles.tcl

read_db $database
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- table
# The simple table whose heading row names role, lane, macro, orientation
# and position. A figure must fall on the database grid.
set roles        {accumulator window ping pong reference}
set orientations {R0 R90 R180 R270 MX MY MXR90 MYR90}
set expected     [expr {4 * $lane_count + 1}]

proc to_units {text} {
  global units
  if {![regexp {^[0-9]+(\.[0-9]+)?$} $text]} {
    return ""
  }
  set value [expr {$text * $units}]
  if {abs($value - round($value)) > 1e-6} {
    return ""
  }
  return [expr {round($value)}]
}

set file [open $document]
set text [split [read $file] \n]
close $file

set heading -1
for {set index 1} {$index < [llength $text] - 1} {incr index} {
  if {[regexp {^Role\s+Lane\s+Macro\s+Orientation\s+x \(um\)\s+y \(um\)\s*$} [lindex $text $index]] &&
      [regexp {^=+(\s+=+)+\s*$} [lindex $text [expr {$index - 1}]]] &&
      [regexp {^=+(\s+=+)+\s*$} [lindex $text [expr {$index + 1}]]]} {
    set heading $index
    break
  }
}

set table    [dict create]
set unparsed {}
set closed   0
if {$heading >= 0} {
  for {set index [expr {$heading + 2}]} {$index < [llength $text]} {incr index} {
    set row [string trim [lindex $text $index]]
    if {[regexp {^=+(\s+=+)+$} $row]} {
      set closed 1
      break
    }
    set fields [regexp -all -inline {\S+} $row]
    lassign $fields role lane macro orientation x y
    set x_units [to_units $x]
    set y_units [to_units $y]
    if {[llength $fields] != 6 || $role ni $roles || ![regexp {^([0-9]+|shared)$} $lane] ||
        $orientation ni $orientations || $x_units eq "" || $y_units eq ""} {
      lappend unparsed "line [expr {$index + 1}] unparsed: $row"
      continue
    }
    set key [list $role [expr {$lane eq "shared" ? "" : $lane}]]
    if {[dict exists $table $key]} {
      lappend unparsed "line [expr {$index + 1}]: second row for $role $lane"
      continue
    }
    dict set table $key [list $macro $orientation $x_units $y_units]
  }
}
result table_found [expr {$heading >= 0 && $closed}] \
  [expr {$heading >= 0 ? "heading on line [expr {$heading + 1}] of $document" : "no SRAM table in $document"}]
result table_rows [expr {[llength $unparsed] == 0 && [dict size $table] >= $expected}] \
  [join [concat [list "[dict size $table] rows read, $expected SRAMs expected"] $unparsed] {; }]

# ---------------------------------------------------------------- layout
proc label {key} {
  lassign $key role lane
  return [expr {$lane eq "" ? $role : "$role lane $lane"}]
}

set layout [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[catch {list [sram_role $inst] [sram_lane $inst]} key]} {
    result [$inst getName] 0 $key
    continue
  }
  if {[dict exists $layout $key]} {
    result [label $key] 0 "second SRAM [$inst getName]"
    continue
  }
  dict set layout $key $inst
}

# ---------------------------------------------------------------- comparison
proc microns {value} {
  global units
  return [format %.3f [expr {double($value) / $units}]]
}

dict for {key row} $table {
  set name [label $key]
  lassign $row macro orientation x y
  if {![dict exists $layout $key]} {
    result $name 0 "no such SRAM in the layout"
    continue
  }
  set inst [dict get $layout $key]
  lassign [$inst getLocation] inst_x inst_y
  set found [list [[$inst getMaster] getName] [$inst getOrient] $inst_x $inst_y]
  set differences {}
  foreach label {macro orientation x y} want $row have $found {
    if {$want ne $have} {
      if {$label in {x y}} {
        lappend differences "$label [microns $have] um, table [microns $want] um"
      } else {
        lappend differences "$label $have, table $want"
      }
    }
  }
  result $name [expr {[llength $differences] == 0}] \
    [expr {[llength $differences] ? [join $differences {, }] : \
    "$macro $orientation at [microns $x], [microns $y] um"}]
}
dict for {key inst} $layout {
  if {![dict exists $table $key]} {
    result [label $key] 0 "[$inst getName] not in the table"
  }
}

# ---------------------------------------------------------------- verdict
set lines [linsert $lines 0 "SRAM place check of $database against $document"]
lappend lines [expr {$failures ? "SRAM place check FAILED ($failures)" : "SRAM place check passed"}]
file mkdir [file dirname $report]
set file [open $report w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
if {$failures} {
  exit 1
}
