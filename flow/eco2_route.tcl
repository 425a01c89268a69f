# ============================================================================
# eco2_route.tcl : routing of the changed nets alone
# ============================================================================

# The router moves the wires of neighbouring nets, clock trunks included,
# to make way. This session therefore reads the edited layout as DEF and
# turns every net that keeps its wiring into a special net whose shapes
# are the same rectangles and vias, which the router leaves alone. Only
# the changed nets' routes are taken from it.

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/eco2_settings.tcl
source $flow_dir/clock_trunks.tcl
set_thread_count $eco_route_threads

set edit_dir  $::env(FLOW_BUILD)/edit
set route_dir $::env(FLOW_BUILD)/route
file mkdir $route_dir

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_def $edit_dir/$design_name.def

set block [ord::get_db_block]
set stream [open $edit_dir/changed_nets.tsv]
set changed [dict create]
gets $stream
while {[gets $stream line] >= 0} {
  dict set changed [lindex [split $line "\t"] 0] 1
}
close $stream

# ---------------------------------------------------------------- held nets
proc hold_net {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    set shape  [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
}

set held {}
set routed 0
foreach net [$block getNets] {
  if {[dict exists $changed [$net getName]]} {
    incr routed
    continue
  }
  if {![$net isSpecial]} {
    hold_net $net
    lappend held $net
  }
}
puts "eco route: [llength $held] nets held as special, $routed nets to route"
if {$routed != [dict size $changed]} {
  error "eco route: [dict size $changed] changed nets listed, $routed found"
}

# ---------------------------------------------------------------- trunk spacing
# Held trunks keep their shapes but lose the trunk rule's double spacing,
# so each of their Metal4 and Metal5 shapes gets a copy grown by one
# spacing, which the router then keeps its own spacing from.
set trunk_layers [lmap name [split $clock_layers -] {[[ord::get_db] getTech] findLayer $name}]
set grown_count 0
foreach net [trunk_nets] {
  foreach swire [$net getSWires] {
    set pieces {}
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] x y
        foreach metal [$via getBoxes] {
          lappend pieces [list [$metal getTechLayer] [expr {$x + [$metal xMin]}] [expr {$y + [$metal yMin]}] \
            [expr {$x + [$metal xMax]}] [expr {$y + [$metal yMax]}]]
        }
      } else {
        lappend pieces [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    foreach piece $pieces {
      set layer [lindex $piece 0]
      if {$layer in $trunk_layers} {
        odb::dbSBox_create $swire $layer {*}[grown [lrange $piece 1 4] [$layer getSpacing]] NONE
        incr grown_count
      }
    }
  }
}
puts "eco route: $grown_count trunk shapes grown by one spacing on [llength [trunk_nets]] trunk nets"

# ---------------------------------------------------------------- routing
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -guide_file $route_dir/guides.txt -congestion_report_file $route_dir/congestion.rpt \
  -critical_nets_percentage 0
detailed_route -output_drc $route_dir/drc.rpt -no_timing -bridge_antennas \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1]

# The grown trunk copies touch the reserved-track blockages and raise the
# trunks' own antenna figures, so the router's report here also holds
# markers between held shapes, which the finished layout does not have.
# Only markers and antennas on the changed nets count in this session.
set stream [open $route_dir/drc.rpt]
set markers [split [read $stream] "\n"]
close $stream
set own 0
foreach line $markers {
  if {[regexp {^\s*srcs:(.*)} $line -> sources]} {
    foreach source $sources {
      if {[regexp {^net:(.*)$} $source -> name] && [dict exists $changed $name]} {
        incr own
        break
      }
    }
  }
}
set antennas 0
foreach name [dict keys $changed] {
  incr antennas [check_antennas -net $name]
}
puts "eco route: $own router markers and $antennas antenna violations on the changed nets"
if {$own > 0 || $antennas > 0} {
  error "eco route: the changed nets do not route clean"
}

# ---------------------------------------------------------------- routes
# Held nets leave as they came, without wire here, so that the file carries
# the changed nets' routes alone.
foreach net $held {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
}
write_def $route_dir/$design_name.def
