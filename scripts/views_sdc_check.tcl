# ============================================================================
# views_sdc_check.tcl : stand-alone constraints read outside the project
# ============================================================================

set script_dir [file dirname [file normalize [info script]]]
set flow_dir   [file normalize $script_dir/../flow]

set sdc_file    [file normalize $::env(VIEWS_SDC)]
set source_file [file normalize $::env(VIEWS_SDC_SOURCE)]
set netlist     [file normalize $::env(VIEWS_NETLIST)]
set scratch     [file normalize $::env(VIEWS_SCRATCH)]
set report      [file normalize $::env(VIEWS_REPORT)]

set exception_commands {
  set_false_path set_max_delay set_min_delay set_multicycle_path
  set_case_analysis set_disable_timing set_clock_groups
}
set shown 20

proc stop_check {message} {
  global report
  puts stderr "views_sdc_check: FAIL, $message"
  catch {
    set channel [open $report w]
    puts $channel "views_sdc_check: FAIL, $message"
    close $channel
  }
  exit 2
}

set faults {}
proc fault {text} {
  global faults
  lappend faults $text
}

proc read_lines {file} {
  if {![file readable $file]} {
    stop_check "missing input $file"
  }
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  return $lines
}

# Each exception with the comment block right above it.
proc exceptions {lines} {
  global exception_commands
  set found {}
  set comment {}
  foreach line $lines {
    set text [string trim $line]
    if {[string match "#*" $text]} {
      lappend comment $text
      continue
    }
    if {[regexp {^(\S+)} $text -> first] && $first in $exception_commands} {
      lappend found [list $text $comment]
    }
    if {$text ne "" || [llength $comment] == 0} {
      set comment {}
    }
  }
  return $found
}

# ---------------------------------------------------------------- text
set lines    [read_lines $sdc_file]
set original [read_lines $source_file]

set number 0
foreach line $lines {
  incr number
  set text [string trim $line]
  if {[string match "#*" $text]} {
    continue
  }
  if {[regexp {(^|[\s\[;])source\s} $text]} {
    fault "line $number sources a file: $text"
  }
  if {[regexp {at_mean_arrival|mean_clock_arrival|clock_arrival::} $text]} {
    fault "line $number calls sign-off's clock-arrival procedures: $text"
  }
  if {[regexp {(^|[\s\{"])/(opt|work|home|tmp|usr)/} $text]} {
    fault "line $number names a path of this machine: $text"
  }
}

# Every exception of the project's constraints stands here with the same
# written reason, and none comes without one.
set ours   [exceptions $lines]
set theirs [exceptions $original]
foreach item $ours {
  lassign $item command comment
  if {[llength $comment] == 0} {
    fault "exception without a written reason: $command"
  }
}
if {[llength $theirs] == 0} {
  fault "[file tail $source_file] has no exception to compare"
}
foreach item $theirs {
  if {[lsearch -exact $ours $item] < 0} {
    fault "exception of [file tail $source_file] missing or with another reason: [lindex $item 0]"
  }
}
if {[llength $ours] != [llength $theirs]} {
  fault "[llength $ours] exceptions, [file tail $source_file] has [llength $theirs]"
}

# ---------------------------------------------------------------- read alone
# The constraints are read from a scratch folder with the netlist and the
# cell models only, as a chip would read them.
if {[catch {source $flow_dir/settings.tcl} message]} {
  stop_check "cannot read $flow_dir/settings.tcl: $message"
}
file mkdir $scratch
cd $scratch

read_liberty $cell_lib_slow
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_$sram_corner_slow.lib
}
if {[catch {read_verilog $netlist} message]} {
  stop_check "cannot read $netlist: $message"
}
link_design $design_name

set ::clock_tree_built 1
if {[catch {with_output_to_variable messages {read_sdc $sdc_file}} message]} {
  fault "reading stops: $message"
  set messages ""
}
foreach line [split $messages \n] {
  if {[regexp {\m(Warning|Error|WARNING|ERROR)\M} $line]} {
    fault "reading: [string trim $line]"
  }
}

# ---------------------------------------------------------------- what was read
set clock_text {}
foreach clock [all_clocks] {
  lappend clock_text "[get_name $clock] [format %.3f [get_property $clock period]] ns"
}
if {[llength $clock_text] == 0} {
  fault "no clock defined"
}

set references 0
foreach {- pin} [regexp -all -inline -- {-reference_pin \[get_pins \{([^\}]+)\}\]} [join $lines \n]] {
  incr references
  if {[llength [get_pins -quiet $pin]] != 1} {
    fault "reference pin $pin is not a pin of the netlist"
  }
}

set input_delays  [llength [lsearch -all -regexp $lines {^\s*set_input_delay\s}]]
set output_delays [llength [lsearch -all -regexp $lines {^\s*set_output_delay\s}]]

# ---------------------------------------------------------------- report
set lines [list "Stand-alone constraints $sdc_file" "" \
  [format "%-16s %s" "made from" $source_file] \
  [format "%-16s %s" "read with" "$netlist and the slow cell models, in $scratch"] \
  [format "%-16s %s" clocks [join $clock_text {, }]] \
  [format "%-16s %d" "reference pins" $references] \
  [format "%-16s %d input, %d output" "delay commands" $input_delays $output_delays] \
  [format "%-16s %d, each with its reason" exceptions [llength $ours]] \
  [format "%-16s %d" faults [llength $faults]] ""]
foreach text [lrange $faults 0 [expr {$shown - 1}]] {
  lappend lines "  $text"
}
if {[llength $faults] == 0} {
  lappend lines "views_sdc_check: PASS"
} else {
  lappend lines "views_sdc_check: FAIL, [llength $faults] faults"
}
set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
exit [expr {[llength $faults] > 0}]
