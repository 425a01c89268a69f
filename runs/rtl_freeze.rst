.. ============================================================================
.. rtl_freeze.rst : RTL freeze and the outline at 62% utilization
.. ============================================================================

========================
RTL Freeze and Outline
========================

The RTL is frozen at commit 73c4c6c, the last change to ``rtl/``. At that
point the bench passed all ten runs with 99.8% of lines and 99.0% of
branches covered, the mutant bars were met, and the block had routed and
passed every sign-off check but one (``runs/signoff_first.rst``). Later RTL
changes need a reason from a report, a review or a failing test.

1 Routed area
=============

The routed layout of the frozen RTL (``make finish``, then the project's
clock measurement, ``scripts/measure_clocks.tcl``) gives the areas below.
Standard cells are counted without fill and padding.

==================  ============
Item                Area (mm2)
==================  ============
Standard cells      1.3623
SRAMs (13)          1.2540
Total               2.6163
Padding (apart)     0.0684
==================  ============

The current floorplan sizes the core from the synthesized netlist (62.10%
at the floorplan), and the routed block then stands at 65.63%, because scan
flip-flops, buffer trees, port buffers and timing repair add 0.14 mm2.

2 Outline at 62%
================

The 2:1 outline that puts the routed block at 62% is derived below, with
the core a whole number of rows (3.78 um) and sites (0.48 um), and the die
exactly twice as wide as it is tall.

==================  ===========================================
Item                Value
==================  ===========================================
Core rows           383
Core                2917.44 x 1447.74 um (4.2237 mm2)
Margins             11.70 um east and west, 11.34 um north and
                    south
Die                 2940.84 x 1470.42 um (2:1)
Utilization         2.6163 / 4.2237 = 61.94%
==================  ===========================================

382 rows would give 62.26%, so 383 is the nearer. This outline is the one
to fix in the limits. The flow still sizes its own outline from the
netlist until the limits carry it.
