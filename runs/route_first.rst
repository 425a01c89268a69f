.. ============================================================================
.. route_first.rst : first full-size layout of coadd to GDS
.. ============================================================================

==========================
First Layout to GDS
==========================

The three-lane netlist of the first complete RTL (71,705 synthesized cells,
9,827 registers) was taken through the whole layout flow at 130 MHz:
floorplan, grid, scan insertion, placement, clock tree, routing, fill and
GDS. The flow ran on 8 threads in about 2.5 minutes. The figures below come
from the flow's own reports (``make finish``, ``make rules``,
``make check-floorplan``), not from sign-off, and its extraction uses the
kit's nominal rules for both corners.

1 Floorplan
===========

The floorplan sized itself from the netlist for 62% utilization, counting
flip-flops at scan flip-flop size.

==================  ===================================================
Item                Value
==================  ===================================================
Die                 2857.68 x 1428.84 um (2:1)
Core                2834.88 x 1406.16 um at (11.52, 11.34)
Cells at floorplan  1.2216 mm2, SRAMs 1.2540 mm2, utilization 62.10%
After placement     64.24% (repair, tie and buffer-tree cells added)
Lane columns        944.96 um, three stacks with 139.86 um pin channels
Pins                input south 60.0 to 296.2 um, output south 2414.9 to
                    2797.9 um, scan, clocks and AXI on the west edge
==================  ===================================================

2 Timing and routing
====================

The worst slack after each stage is listed below (setup at the slow corner,
hold at the fast corner, in ns).

==============  ===========  ==========
Stage           Setup        Hold
==============  ===========  ==========
Placement       -0.282       -0.676 (ideal clock)
Clock tree      +1.016       +0.100
Global route    -0.504       +0.066
Final           +0.341       +0.073
==============  ===========  ==========

The global-route miss is one recovery path, from the core reset
synchronizer to about 9,000 clear pins, which the final extraction gives
+2.4 ns. Global routing found no edge short of real tracks (10,562 edges
over the planned capacity, all with free tracks). Detailed routing ended
with no violation, 5.05 m of wire and 656,779 vias, and no antenna
violation after 221 jumpers and 77 diodes.

3 Clocks
========

The early SRAM clocks arrive 0.76 to 1.04 ns before the registers' mean at
the slow corner and 0.27 to 0.42 ns at the fast corner (design review R4).
The two SRAMs of lane 2 nearest the east edge get the least, because no
earlier trunk net lies near them. The core clock's register insertion
delay is 0.85 to 2.33 ns including the SRAM pins.

4 Manufacturability rules
=========================

The project's rule check gives:

::

   rule                count  result description
   trunk_layers          955  FAIL   clock trunk wire outside pin access off Metal4 and Metal5
   trunk_spacing          22  FAIL   clock trunk segments closer than twice the minimum spacing
   padding                 0  pass   cells with five or more signal pins without a free site each side
   reserved_tracks         0  pass   block shapes on reserved Metal5 tracks
   chip_layer              0  pass   block shapes on TopMetal2

Of the 171,660 um of trunk wire, 161,532 um is on Metal4 and Metal5. The
955 shapes are short Metal2 and Metal3 jogs where a trunk net reaches the
input pin of a clock buffer or clock gate: 811 lie within 2 um of the pin
and about 150 run 2 to 11 um inside the pin's routing tile. The 22 spacing
markers are via landings of other nets next to a trunk. Routing the trunk
nets first, wider spacing rules and up to 8 sites of padding around the
tree's cells were tried on this database and left 811 to 1,106 shapes, so
the two rules stay open in signoff/pending.
