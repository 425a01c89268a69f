# ============================================================================
# eco2.tcl : change 2 netlist edit on spare cells
# ============================================================================

source [file dirname [file normalize [info script]]]/setup.tcl
source $flow_dir/spares.tcl
source $flow_dir/eco2_settings.tcl

# ECO_DETECT_FORM builds the other form of the detect, for comparison.
if {[info exists ::env(ECO_DETECT_FORM)]} {
  set eco_detect_form $::env(ECO_DETECT_FORM)
}

set start_db  $::env(ECO_START_DB)
set edit_dir  $build_dir/edit
file mkdir $edit_dir
read_db $start_db

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set log   [open $edit_dir/edit.rpt w]

proc note {text} {
  puts $text
  puts $::log $text
  flush $::log
}

# ---------------------------------------------------------------- cell functions
# Output functions of the cells, read from the slow Liberty, to tell the
# polarity of the select from the gates that it feeds.
set stream [open $cell_lib_slow]
set liberty [read $stream]
close $stream
set cell_functions [dict create]
set cell_name ""
set pin_name  ""
foreach line [split $liberty "\n"] {
  if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> cell_name]} {
    continue
  }
  if {[regexp {^\s*pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> pin_name]} {
    continue
  }
  if {[regexp {^\s*function\s*:\s*"([^"]+)"} $line -> function]} {
    dict set cell_functions $cell_name $pin_name $function
  }
}
unset liberty

proc evaluate {function values} {
  set text $function
  dict for {pin value} $values {
    regsub -all "\\m$pin\\M" $text $value text
  }
  set text [string map {* && + || ^ ^ !( !(} $text]
  return [expr "($text) ? 1 : 0"]
}

# Value of an input pin that fixes the cell's output whatever its other
# inputs do, or "" if neither value does.
proc controlling_value {iterm} {
  global cell_functions
  set master [[$iterm getInst] getMaster]
  set pin    [[$iterm getMTerm] getName]
  set outputs [dict get $cell_functions [$master getName]]
  if {[dict size $outputs] != 1} {
    error "eco: [$master getName] has [dict size $outputs] outputs"
  }
  set function [lindex [dict values $outputs] 0]
  set others {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND} && [$mterm getName] ne $pin} {
      lappend others [$mterm getName]
    }
  }
  foreach value {0 1} {
    set results {}
    for {set code 0} {$code < (1 << [llength $others])} {incr code} {
      set values [dict create $pin $value]
      for {set bit 0} {$bit < [llength $others]} {incr bit} {
        dict set values [lindex $others $bit] [expr {($code >> $bit) & 1}]
      }
      lappend results [evaluate $function $values]
    }
    if {[llength [lsort -unique $results]] == 1} {
      return $value
    }
  }
  return ""
}

# ---------------------------------------------------------------- netlist queries
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_register {inst} {
  return [expr {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]}]
}

# Nets in the fan-in of a net, stopping at registers, as a dict of net name
# to depth.
proc fanin_nets {net depth} {
  set found [dict create [$net getName] 0]
  set front [list $net]
  for {set level 1} {$level <= $depth && [llength $front]} {incr level} {
    set next {}
    foreach current $front {
      set driver [driver_of $current]
      if {$driver eq "" || [is_register [$driver getInst]]} {
        continue
      }
      foreach iterm [[$driver getInst] getITerms] {
        set input [$iterm getNet]
        if {![$iterm isInputSignal] || $input eq "NULL" || [$input isSpecial]} {
          continue
        }
        if {![dict exists $found [$input getName]]} {
          dict set found [$input getName] $level
          lappend next $input
        }
      }
    }
    set front $next
  }
  return $found
}

# Registers whose output reaches the net within the depth.
proc fanin_registers {net depth} {
  set registers {}
  foreach name [dict keys [fanin_nets $net $depth]] {
    set driver [driver_of [[ord::get_db_block] findNet $name]]
    if {$driver ne "" && [is_register [$driver getInst]]} {
      lappend registers [[$driver getInst] getName]
    }
  }
  return $registers
}

proc instances_matching {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

proc centre_of {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [pin_point $iterm] px py
    incr x $px
    incr y $py
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# ---------------------------------------------------------------- lane select
# The test-count select of a lane is the net that every descriptor count
# flop of the lane reads, that depends on SPIKE_MIN_PIXELS, and that lies
# nearest the flops. Its polarity is told by the value that turns the test
# off: the controlling value of the gates that it feeds.
proc lane_select {lane} {
  global eco_count_flops eco_cone_depth eco_minimum_flops eco_minimum_depth
  set flops [instances_matching [format $eco_count_flops $lane]]
  if {[llength $flops] != 8} {
    error "eco: lane $lane has [llength $flops] count flops, not 8"
  }
  set common ""
  foreach flop $flops {
    set cone [fanin_nets [[$flop findITerm D] getNet] $eco_cone_depth]
    if {$common eq ""} {
      set common $cone
    } else {
      set both [dict create]
      dict for {name level} $common {
        if {[dict exists $cone $name]} {
          dict set both $name [expr {max($level, [dict get $cone $name])}]
        }
      }
      set common $both
    }
  }
  set candidates {}
  dict for {name level} $common {
    set net [[ord::get_db_block] findNet $name]
    set driver [driver_of $net]
    if {$driver eq "" || [is_register [$driver getInst]]} {
      continue
    }
    foreach register [fanin_registers $net $eco_minimum_depth] {
      if {[regexp $eco_minimum_flops $register]} {
        lappend candidates [list $net $level]
        break
      }
    }
  }
  if {![llength $candidates]} {
    error "eco: lane $lane has no select candidate"
  }
  set candidates [lsort -integer -index 1 $candidates]
  set select [lindex $candidates 0 0]
  if {[llength $candidates] > 1 && [lindex $candidates 1 1] == [lindex $candidates 0 1]} {
    error "eco: lane $lane has two select candidates at one depth"
  }

  set value [off_value $select]
  if {$value eq ""} {
    error "eco: lane $lane select [$select getName] has no single value that turns the test off"
  }
  return [list $select [expr {$value == 0 ? "high" : "low"}]]
}

# The value of a net that fixes every gate that it feeds, through buffers
# and inverters, or "" if the gates disagree.
proc off_value {net} {
  set values {}
  foreach load [loads_of $net] {
    set inst [$load getInst]
    set kind [spare_path_kind [$inst getMaster]]
    if {$kind in {buffer inverter}} {
      set value [off_value [[lindex [lmap iterm [$inst getITerms] {
        expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]]
      if {$value ne "" && $kind eq "inverter"} {
        set value [expr {!$value}]
      }
    } else {
      set value [controlling_value $load]
    }
    lappend values $value
  }
  set values [lsort -unique $values]
  return [expr {[llength $values] == 1 ? $values : ""}]
}

# ---------------------------------------------------------------- threshold taps
# Each threshold bit's net tree from its register through buffers and
# inverters, as {net true} pairs, true where the net carries the bit
# itself rather than its complement.
proc threshold_tree {bit} {
  global eco_threshold_flops eco_threshold_inverted
  set flops [instances_matching [format $eco_threshold_flops $bit]]
  if {[llength $flops] != 1} {
    error "eco: threshold bit $bit matches [llength $flops] flops"
  }
  set flop [lindex $flops 0]
  set tree {}
  set front [list [list [[$flop findITerm Q] getNet] [expr {!$eco_threshold_inverted}]]]
  while {[llength $front]} {
    set next {}
    foreach entry $front {
      lassign $entry net true
      lappend tree $entry
      foreach load [loads_of $net] {
        set inst [$load getInst]
        switch [spare_path_kind [$inst getMaster]] {
          buffer   {set flip 0}
          inverter {set flip 1}
          default  {continue}
        }
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend next [list [$iterm getNet] [expr {$flip ? !$true : $true}]]
          }
        }
      }
    }
    set front $next
  }
  return $tree
}

# The descriptors of every lane must sample each bit from its tree, through
# buffers and inverters alone, so that a detect on any net of the tree sees
# the value that the lanes sample in the same cycle.
proc check_same_cycle {lanes} {
  global eco_threshold_bits
  for {set bit 0} {$bit < $eco_threshold_bits} {incr bit} {
    set reached {}
    foreach entry [threshold_tree $bit] {
      foreach load [loads_of [lindex $entry 0]] {
        if {[regexp {^g_lane\\\[([0-9]+)\\\]\.u_lane\.u_ctrl\.} [[$load getInst] getName] -> lane]} {
          lappend reached $lane
        }
      }
    }
    set missing {}
    foreach lane $lanes {
      if {$lane ni $reached} {
        lappend missing $lane
      }
    }
    if {[llength $missing]} {
      error "eco: threshold bit $bit reaches the control of lanes {[lsort -unique $reached]}, not of lanes {$missing}"
    }
  }
  note "eco: every lane's control reads each threshold bit from the register's own buffer tree"
}

# The net of the bit, with its true value, that has a pin nearest the point.
proc nearest_tap {tree point} {
  set best ""
  set best_distance 0
  foreach entry $tree {
    lassign $entry net true
    if {!$true} {
      continue
    }
    foreach iterm [$net getITerms] {
      set gap [distance [pin_point $iterm] $point]
      if {$best eq "" || $gap < $best_distance} {
        set best $net
        set best_distance $gap
      }
    }
  }
  if {$best eq ""} {
    error "eco: no net carries the bit itself"
  }
  return $best
}

# ---------------------------------------------------------------- spare cells
# Spare cells by cluster, with each cluster's centre. Used cells leave the
# free lists as they are taken.
set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_c([0-9]+)_} [$inst getName] -> number]} {
    dict lappend clusters $number $inst
  }
}
set free_cells [dict create]
set cluster_centres [dict create]
dict for {number insts} $clusters {
  dict set cluster_centres $number [centre_of [lmap inst $insts {lindex [$inst getITerms] 0}]]
  foreach inst $insts {
    set kind [spare_kind [[$inst getMaster] getName]]
    if {$kind ni {tielo sdfrbp}} {
      dict lappend free_cells $number $inst
    }
  }
}
set used_cells {}

proc nearest_clusters {point count {kinds {}}} {
  global cluster_centres free_cells
  set ranked {}
  dict for {number centre} $cluster_centres {
    if {[llength $kinds]} {
      set has 0
      foreach inst [dict get $free_cells $number] {
        if {[spare_kind [[$inst getMaster] getName]] in $kinds} {
          set has 1
        }
      }
      if {!$has} {
        continue
      }
    }
    lappend ranked [list $number [distance $centre $point]]
  }
  return [lmap entry [lrange [lsort -integer -index 1 $ranked] 0 [expr {$count - 1}]] {lindex $entry 0}]
}

proc take {inst use} {
  global free_cells used_cells eco_change
  regexp {^spare_c([0-9]+)_} [$inst getName] -> number
  set cells [dict get $free_cells $number]
  set index [lsearch -exact $cells $inst]
  if {$index < 0} {
    error "eco: [$inst getName] is taken twice"
  }
  dict set free_cells $number [lreplace $cells $index $index]
  lappend used_cells [list $inst $number $use]
  $inst setDoNotTouch 0
  return $inst
}

# ---------------------------------------------------------------- edits
# Every net whose pins change is recorded, so that its wire is taken up and
# it alone is routed again.
set changed_nets [dict create]

proc touch {net} {
  dict set ::changed_nets [$net getName] $net
}

proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  $iterm connect $net
  touch $net
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "eco: net $name exists"
  }
  $net setSigType SIGNAL
  return $net
}

# Two-input merges by kind: NOR, NAND, or OR on a mux.
proc merge {inst a b out} {
  set kind [spare_kind [[$inst getMaster] getName]]
  switch $kind {
    nor2 - nand2 {
      attach $inst A $a
      attach $inst B $b
    }
    a21oi - o21ai {
      attach $inst A1 $a
      attach $inst A2 $a
      attach $inst B1 $b
    }
    mux2 {
      attach $inst S  $a
      attach $inst A1 $a
      attach $inst A0 $b
    }
    default {
      error "eco: [$inst getName] is no merge"
    }
  }
  set output [expr {$kind eq "mux2" ? "X" : "Y"}]
  attach $inst $output $out
}

# Three whole clusters for a detect: the one nearest the point (P) and the
# two nearest to it (S1 and S2).
proc detect_clusters {point} {
  global free_cells clusters
  set whole {}
  dict for {number cells} $free_cells {
    if {[llength $cells] == [llength [dict get $clusters $number]] - [llength [kind_cells $number {tielo sdfrbp}]]} {
      lappend whole $number
    }
  }
  set primary [lindex [ranked_clusters $whole [list $point]] 0]
  set others [lsearch -all -inline -not -exact $whole $primary]
  set centre [dict get $::cluster_centres $primary]
  return [concat [list $primary] [lrange [ranked_clusters $others [list $centre]] 0 1]]
}

proc ranked_clusters {numbers points} {
  set ranked {}
  foreach number $numbers {
    set centre [dict get $::cluster_centres $number]
    set gap 0
    foreach point $points {
      incr gap [distance $centre $point]
    }
    lappend ranked [list $number $gap]
  }
  return [lmap entry [lsort -integer -index 1 $ranked] {lindex $entry 0}]
}

proc kind_cells {number kinds} {
  set found {}
  foreach inst [dict get $::clusters $number] {
    if {[spare_kind [[$inst getMaster] getName]] in $kinds} {
      lappend found $inst
    }
  }
  return $found
}

# A free cell of the kind in the cluster.
proc spare_of {number kind {index 0}} {
  set found {}
  foreach inst [dict get $::free_cells $number] {
    if {[spare_kind [[$inst getMaster] getName]] eq $kind} {
      lappend found $inst
    }
  }
  set inst [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found] $index]
  if {$inst eq ""} {
    error "eco: cluster $number has no free $kind"
  }
  return $inst
}

# A zero detect of the threshold bits, high when every bit is 0, as NOR,
# NAND, OR and NOR levels. The roles keep the nets between clusters on the
# cells of double drive: S1 and S2 each merge six bits and two more from P
# into an OR of eight, and P merges the two into the zero flag beside the
# gate that it feeds.
proc build_detect {label point numbers} {
  global eco_threshold_bits eco_prefix
  lassign $numbers primary first second
  set taps {}
  for {set bit 0} {$bit < $eco_threshold_bits} {incr bit} {
    lappend taps [nearest_tap [threshold_tree $bit] [dict get $::cluster_centres \
      [expr {$bit < 6 ? $first : $bit < 8 ? $primary : $bit < 14 ? $second : $primary}]]]
  }

  # Level one: NORs of bit pairs
  set level_one {}
  set gates [list [spare_of $first nor2 0] [spare_of $first nor2 1] [spare_of $first a21oi] \
    [spare_of $primary nor2 0] [spare_of $second nor2 0] [spare_of $second nor2 1] \
    [spare_of $second a21oi] [spare_of $primary nor2 1]]
  for {set index 0} {$index < 8} {incr index} {
    set low  [expr {2 * $index}]
    set high [expr {2 * $index + 1}]
    set net  [new_net "${eco_prefix}_${label}_nor_$index"]
    merge [take [lindex $gates $index] "$label detect, bits $low and $high"] \
      [lindex $taps $low] [lindex $taps $high] $net
    lappend level_one $net
  }

  # Level two: NANDs, an OR of four bits each
  set level_two {}
  set gates [list [spare_of $first nand2 0] [spare_of $first nand2 1] \
    [spare_of $second nand2 0] [spare_of $second nand2 1]]
  for {set index 0} {$index < 4} {incr index} {
    set net [new_net "${eco_prefix}_${label}_nand_$index"]
    merge [take [lindex $gates $index] "$label detect, bits [expr {4 * $index}] to [expr {4 * $index + 3}]"] \
      [lindex $level_one [expr {2 * $index}]] [lindex $level_one [expr {2 * $index + 1}]] $net
    lappend level_two $net
  }

  # Level three: muxes as ORs of eight bits
  set level_three {}
  foreach index {0 1} number [list $first $second] {
    set net [new_net "${eco_prefix}_${label}_or_$index"]
    merge [take [spare_of $number mux2] "$label detect, bits [expr {8 * $index}] to [expr {8 * $index + 7}]"] \
      [lindex $level_two [expr {2 * $index}]] [lindex $level_two [expr {2 * $index + 1}]] $net
    lappend level_three $net
  }

  # Level four: the zero flag
  set zero [new_net "${eco_prefix}_${label}_zero"]
  merge [take [spare_of $primary a21oi] "$label detect, threshold zero"] \
    [lindex $level_three 0] [lindex $level_three 1] $zero
  note "eco: $label detect in clusters $numbers, taps [lmap net $taps {$net getName}]"
  return $zero
}

# The select gate: the select's loads move behind a mux that holds the test
# off while the zero flag is high.
proc gate_select {lane zero numbers} {
  global eco_mux_kind eco_prefix
  lassign [lane_select $lane] select active
  set loads [loads_of $select]
  set point [centre_of [concat [list [driver_of $select]] $loads]]
  set mux [take [spare_of [lindex [ranked_clusters $numbers [list $point]] 0] $eco_mux_kind] "lane $lane select gate"]
  set gated [new_net "${eco_prefix}_lane${lane}_select"]
  foreach load $loads {
    attach [$load getInst] [[$load getMTerm] getName] $gated
  }
  attach $mux S $zero
  attach $mux A0 $select
  if {$active eq "low"} {
    attach $mux A1 $zero
  }
  attach $mux X $gated
  note "eco: lane $lane select [$select getName], active $active, [llength $loads] loads behind [$mux getName]"
}

# ---------------------------------------------------------------- change
set lanes {}
for {set lane 0} {[llength [instances_matching [format $eco_count_flops $lane]]]} {incr lane} {
  lappend lanes $lane
}
note "eco: $eco_change, detect form $eco_detect_form, lanes $lanes"

check_same_cycle $lanes

set select_points [dict create]
foreach lane $lanes {
  lassign [lane_select $lane] select active
  dict set select_points $lane [centre_of [concat [list [driver_of $select]] [loads_of $select]]]
}

if {$eco_detect_form eq "lane"} {
  foreach lane $lanes {
    set point   [dict get $select_points $lane]
    set numbers [detect_clusters $point]
    set zero    [build_detect lane$lane $point $numbers]
    gate_select $lane $zero [lindex $numbers 0]
  }
} elseif {$eco_detect_form eq "register"} {
  set flops   [instances_matching [string map {%d {[0-9]+}} $eco_threshold_flops]]
  set point   [centre_of [lmap flop $flops {$flop findITerm Q}]]
  set numbers [detect_clusters $point]
  set zero    [build_detect register $point $numbers]
  foreach lane $lanes number $numbers {
    set driver [take [spare_of $number $eco_driver_kind] "zero flag driver, lane $lane"]
    set net [new_net "${eco_prefix}_lane${lane}_zero"]
    attach $driver A $zero
    attach $driver X $net
    set lane_point [dict get $select_points $lane]
    gate_select $lane $net [nearest_clusters $lane_point 1 $eco_mux_kind]
  }
} else {
  error "eco: detect form $eco_detect_form is neither lane nor register"
}

# ---------------------------------------------------------------- wires
# Changed nets lose their wires; every other net keeps its own. Each is
# listed with its class and its routed length before the change.
set stream [open $edit_dir/changed_nets.tsv w]
puts $stream "net\tclass\tlength_um"
foreach name [lsort [dict keys $changed_nets]] {
  set net  [dict get $changed_nets $name]
  set wire [$net getWire]
  set length 0
  if {$wire ne "NULL"} {
    set length [$wire getLength]
    odb::dbWire_destroy $wire
  }
  set class existing
  if {[string match ${eco_prefix}_* $name]} {
    set class new
  } elseif {[string match spare_c*_tie_* $name]} {
    set class tie
  }
  puts $stream [format "%s\t%s\t%.1f" $name $class [um $length]]
}
close $stream

set stream [open $edit_dir/spare_ledger.tsv w]
puts $stream "instance\tcluster\tmaster\tchange\tuse"
foreach entry [lsort -index 1 -integer [lsort -index 0 [lmap entry $used_cells {
    list [[lindex $entry 0] getName] [lindex $entry 1] [[[lindex $entry 0] getMaster] getName] [lindex $entry 2]}]]] {
  lassign $entry name number master use
  puts $stream "$name\t$number\t$master\t$eco_change\t$use"
}
close $stream

note "eco: [llength $used_cells] spare cells used in clusters [lsort -integer -unique [lmap entry $used_cells {lindex $entry 1}]]"
note "eco: [dict size $changed_nets] nets changed"
close $log

write_db  $edit_dir/$design_name.odb
write_def $edit_dir/$design_name.def
