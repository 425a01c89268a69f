# ============================================================================
# spare_resets.tcl : spare flop resets onto the reset tree leaves
# ============================================================================

# ---------------------------------------------------------------- tree leaves
# A spare flop's reset pin joins a near leaf of its domain's reset tree,
# one with room under the fanout limit where there is one. Joined at the
# root before the tree was built, the flops of channels and strips, which
# few other reset pins share, ended up on long branches of their own and
# led the recovery checks.
# Leaves are {net x y loads}, kept for each reset.
set leaves [dict create]
foreach entry $spare_reset_flops {
  set root [lindex $entry 1]
  if {[dict exists $leaves [$root getId]]} {
    continue
  }
  set found {}
  set seen  [dict create]
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    set resets 0
    set loads  0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq $reset_pin} {
        incr resets
      } elseif {[spare_path_kind [$inst getMaster]] eq "buffer"} {
        set output [signal_iterm $inst 1]
        if {$output ne "" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
    if {$resets} {
      set driver [net_driver $net]
      if {$driver ne ""} {
        set box [$driver getBBox]
        lappend found [list $net [$box xCenter] [$box yCenter] $loads]
      }
    }
  }
  dict set leaves [$root getId] $found
}

# ---------------------------------------------------------------- nearest leaf
# The nearest leaf with room is taken if it lies within a leaf's span of the
# nearest leaf of all; else the nearest leaf takes the flop over its fanout
# limit, and repair splits that leaf where it stands. Held to leaves with
# room, a flop in a strip whose leaves were full joined a leaf up to 1.1 mm
# away, and its recovery check led setup at slow.
set joined 0
set over   0
set rooted 0
set span   [expr {$reset_tree_leaf_span * [$block getDbUnitsPerMicron]}]
foreach entry $spare_reset_flops {
  lassign $entry inst root
  set key     [$root getId]
  set box     [$inst getBBox]
  set best    -1
  set far     0
  set nearest -1
  set near    0
  set index   0
  foreach leaf [dict get $leaves $key] {
    lassign $leaf net x y loads
    set distance [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]
    if {$loads < $reset_tree_fanout && ($best < 0 || $distance < $far)} {
      set best $index
      set far  $distance
    }
    if {$nearest < 0 || $distance < $near} {
      set nearest $index
      set near    $distance
    }
    incr index
  }
  if {$nearest >= 0 && ($best < 0 || $far > $near + $span)} {
    set best $nearest
    incr over
  }

  # A reset with too few pins for a tree of its own (the register side)
  # takes the flop at its root, where repair buffers it like its other
  # loads.
  if {$best < 0} {
    [$inst findITerm $reset_pin] connect $root
    incr rooted
    continue
  }
  set leaf [lindex [dict get $leaves $key] $best]
  [$inst findITerm $reset_pin] connect [lindex $leaf 0]
  lset leaf 3 [expr {[lindex $leaf 3] + 1}]
  dict set leaves $key [lreplace [dict get $leaves $key] $best $best $leaf]
  incr joined
}

# ---------------------------------------------------------------- report
puts "spares: $joined spare flops joined a reset leaf ($over of them the nearest leaf over its fanout limit),\
  $rooted the root of a reset without a tree"
