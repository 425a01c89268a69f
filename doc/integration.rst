.. ============================================================================
.. integration.rst : chip integration notes for coadd
.. ============================================================================

==================================
Stonefish-COADD Integration Notes
==================================

``coadd`` is the interferogram coadder of one spectral band. The chip holds
two instances, one per band, each with its own front-end decimator and
downlink formatter to the south. The block is a hard macro of
2940.84 x 1470.42 um, with signals on Metal1 to Metal5, supply pins on
TopMetal1, and TopMetal2 left to the chip. Its behaviour at the ports is
specified in the Stonefish-COADD Interface Description, and its floorplan
and clocking in the Stonefish-COADD Specification.

The outline was fixed at RTL freeze (RTL Freeze and Outline, section 2).
Figures that follow from the layout were read from the layout of commit
9e283e6, the closure run on the fixed outline, where a section names that
commit, and from release 2.0's layout (Release 2.0) elsewhere. Pins, feed
points, SRAM places and the grid are the same in both. The rules that place
pins and straps are stated with the figures. Release 2.1 changes only the
wiring of release 2.0 (section 15).

1 Placement
===========

Each instance is placed as listed below.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Die                         2940.84 x 1470.42 um, 2:1, long side south
Orientation                 R0 only
Instance origin             x on a multiple of 0.48 um, y on a multiple of
                            1.68 um (four Metal5 tracks)
Neighbours                  Front-end decimator south of the west part,
                            downlink formatter south of the east part
Pin edges                   South and west only
Chip wires over the block   Reserved Metal5 tracks (section 3) and TopMetal2
==========================  ====================================================

Mirrored or rotated placements are not allowed. They would reverse the pin
order against the neighbours or move the pins off the south edge, and they
would change the phase of the reserved Metal5 tracks.

The 13 SRAMs stand in the block as listed below, in the final layouts of
releases 1.0 and 1.1. The position is the lower-left corner of the placed
macro from the block's origin. Later releases keep every SRAM's macro,
orientation and position exactly, and ``scripts/check_srams.tcl`` compares
a layout with this table to the database unit.

===========  ======  ===============================  ===========  ========  ========
Role         Lane    Macro                            Orientation  x (um)    y (um)
===========  ======  ===============================  ===========  ========  ========
accumulator  0       RM_IHPSG13_1P_512x64_c2_bm_bist  R0           105.60    1266.30
window       0       RM_IHPSG13_1P_64x64_c2_bm_bist   MX           105.60    1062.08
ping         0       RM_IHPSG13_1P_256x64_c2_bm_bist  R0           105.60    933.66
pong         0       RM_IHPSG13_1P_256x64_c2_bm_bist  MX           105.60    675.02
accumulator  1       RM_IHPSG13_1P_512x64_c2_bm_bist  R0           1078.08   1266.30
window       1       RM_IHPSG13_1P_64x64_c2_bm_bist   MX           1078.08   1062.08
ping         1       RM_IHPSG13_1P_256x64_c2_bm_bist  R0           1078.08   933.66
pong         1       RM_IHPSG13_1P_256x64_c2_bm_bist  MX           1078.08   675.02
accumulator  2       RM_IHPSG13_1P_512x64_c2_bm_bist  R0           2051.04   1266.30
window       2       RM_IHPSG13_1P_64x64_c2_bm_bist   MX           2051.04   1062.08
ping         2       RM_IHPSG13_1P_256x64_c2_bm_bist  R0           2051.04   933.66
pong         2       RM_IHPSG13_1P_256x64_c2_bm_bist  MX           2051.04   675.02
reference    shared  RM_IHPSG13_1P_256x64_c2_bm_bist  R0           1078.08   548.10
===========  ======  ===============================  ===========  ========  ========

2 Pins
======

2.1 South edge
--------------

The south edge carries the input bus in its west part and the output bus in
its east part. Each bus follows its neighbour's pin order, with the control
pins at the bus's west end and the bits of the four samples or sums
interleaved, so that bit 0 of each comes first, then bit 1 of each. The
order from west to east is listed below.

=======  ============================================  ================================
Group    Pins, west to east                            Data pin at position k
=======  ============================================  ================================
Input    ``in_valid``, ``in_start``, ``in_dir``,       ``in_data[16 (k mod 4) + k/4]``,
         ``in_tag[0]`` to ``in_tag[15]``, then         k = 0 to 63, k/4 rounded down
         ``in_data[0]``, ``[16]``, ``[32]``,
         ``[48]``, ``[1]``, ``[17]`` and so on to
         ``[63]``
Output   ``out_valid``, ``out_ready``,                 ``out_data[32 (k mod 4) + k/4]``,
         ``out_lane[0]``, ``out_lane[1]``,             k = 0 to 127, k/4 rounded down
         ``out_header``, ``out_last``, then
         ``out_data[0]``, ``[32]``, ``[64]``,
         ``[96]``, ``[1]``, ``[33]`` and so on to
         ``[127]``
=======  ============================================  ================================

The input group holds 83 pins and the output group 134. South pins are on
Metal2 at a pitch of 2.88 um, 0.20 um wide and 1.00 um deep from the edge.
The input group starts at x = 60.00 um. The output group ends 60 um from the
east edge, with its first pin snapped to the 0.48 um grid. In the layout of
commit 9e283e6 the input pins stand at x = 60.00 to 296.16 um and the
output pins at x = 2497.92 to 2880.96 um (pin centres from the block's
origin).

2.2 West edge
-------------

The west edge carries the AXI4-Lite port, the clocks and resets, and the
test pins, 144 pins on Metal3 at a pitch of 4.20 um, 1.00 um deep and
0.20 um wide. Each group starts at a fixed fraction of the die height,
snapped to the 0.42 um grid. The groups are listed below from south to
north, with their positions in the layout of commit 9e283e6.

=========================================  ======  ==========  ========================
Group, south to north                      Pins    Start       y (pin centres)
=========================================  ======  ==========  ========================
``test_mode``, ``scan_en``, then           34      3%          44.10 to 182.70 um
``scan_in[i]`` and ``scan_out[i]`` for
i = 0 to 15
``rst_n``, ``clk``, ``aclk``, ``aresetn``  4       35%         514.50 to 527.10 um
AXI4-Lite, write address, write data,      106     55%         808.92 to 1249.92 um
write response, read address, read data
=========================================  ======  ==========  ========================

The AXI4-Lite port has no ``AWPROT`` or ``ARPROT`` inputs, and the chip
leaves those outputs of its interconnect open. The pin-order file lists
every pin with its edge, layer and centre, and it is a hand-off view
(section 11).

3 Reserved Metal5 Tracks
========================

Every fourth Metal5 track stays free across the block for the chip's
band-to-band buses. The tracks and what the block keeps off them are listed
below.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Direction                   East to west, over the full block width
Position                    y = 1.68 k um from the block's origin, k = 0 to 875
                            (track 0 lies on the south edge)
Pitch                       1.68 um, every fourth track of the 0.42 um Metal5
                            grid
Chip wire                   0.20 um (minimum width), centred on the track
Kept free by the block      No block shape of any kind (signal wire, via metal,
                            strap, pin) within 0.10 um of the track centre.
                            The router sees each track as a 0.20 um blockage,
                            so its wires keep the Metal5 spacing to the chip's
                            wire
Abstract                    Metal5 blocked between y = 1.68 k + 0.31 um and
                            1.68 (k + 1) - 0.31 um, so a corridor of 0.62 um
                            stays open round each track, with
                            ``DESIGNRULEWIDTH`` 0.20 um
==========================  ====================================================

The 0.31 um from the track centre to the blocked band is half the wire width
and the Metal5 spacing of 0.21 um. The block's rule check found no block
shape on a reserved track in the layout of commit 9e283e6 (Closure on the
Fixed Outline, section 3).

The chip can't connect to the block from these tracks, because Metal1 to
Metal4 and TopMetal1 are blocked over the whole block. The block's
parasitics are extracted without the chip's wires on the tracks, so the
chip's timing of its buses must add their coupling to the block's Metal5
wires.

4 Power
=======

4.1 Block supply pins
---------------------

The block's supply pins are its TopMetal1 straps, listed below.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Direction                   North to south, over the full block height
Width                       3.20 um
Pitch                       VDD and VSS alternating 25.20 um apart, each net
                            every 50.40 um
First straps                VSS centred at x = 23.52 um, VDD at x = 48.72 um
Last straps                 VSS centred at x = 2896.32 um, VDD at
                            x = 2921.52 um
Count                       58 of each net
==========================  ====================================================

The chip may not route TopMetal1 over the block, since the abstract blocks
the layer everywhere except on the straps.

4.2 Chip TopMetal2 straps and feed points
-----------------------------------------

The chip feeds the block from its own TopMetal2 straps, which cross the
TopMetal1 straps east to west. The block's IR-drop analysis assumes the
straps listed below, and the chip must provide them as stated.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Direction                   East to west, across the full block width
Width                       10 um
Pitch                       VDD and VSS alternating 50 um apart, each net every
                            100 um
Phase                       Centred on the block's height, VDD lowest, as many
                            of each net as fit inside the die
Position                    VDD at y = 10.21 + 100 k um and VSS at
                            y = 60.21 + 100 k um, k = 0 to 14
Gap between neighbours      40 um
Connection                  A TopVia2 array at every crossing with a TopMetal1
                            strap of the same net
Feed points                 870 for each net (15 straps by 58 crossings)
==========================  ====================================================

The feed points are written from the final layout into the sign-off
configuration, and the positions follow the outline. If the chip changes the
pitch, width or phase of its straps over the block, the block's IR-drop
analysis must be run again.

4.3 TopMetal2 spacing
---------------------

TopMetal2 lines must be 5 um apart where one of them is wider than 5 um and
they run side by side for more than 50 um (the kit's rule TM2.bR). The straps
of section 4.2 are 10 um wide with 40 um gaps, so they meet the rule. The
chip must also keep 5 um between these straps and every other TopMetal2 line
that runs beside them for more than 50 um, such as rings, trunks and the
straps of the other instance. The block has no TopMetal2 shape, and its rule
check found none in the layout of commit 9e283e6.

4.4 IR drop
-----------

The block's static IR-drop limit is 3% on each rail. It is the block's share
of the chip's limit, measured from its TopMetal1 pins to the cell rails with
the feed points as ideal sources. Sign-off measured 0.070% (0.84 mV, on
VSS) on release 2.0's layout at the workload's 99.8 mW (Release 2.0,
section 6), and 0.074% on the layout of commit 9e283e6. The drop in the
chip's grid down to the feed points adds to it and must stay within the
chip's own share.

5 Clocks, Resets and Test
=========================

The clocks and resets enter on the west edge (section 2.2). Their use is
listed below.

============  ===========================================================
Pin           Use
============  ===========================================================
``clk``       Core clock, from the ``aclk`` rate up to 150 MHz, 130 MHz
              (7.692 ns) nominal, 25 MHz in scan shift
``aclk``      Register clock, 65 MHz (15.384 ns), asynchronous to
              ``clk``, 25 MHz in scan shift
``rst_n``     Core reset, asynchronous, active low
``aresetn``   Register reset, asynchronous, active low
============  ===========================================================

The port budgets of section 6 count from the mean clock arrival at the
block's registers, so the chip's clock tree must deliver the neighbours'
clocks at the time that the block's registers see theirs. The mean arrival
from the clock pin in release 3.0's layout is listed below for each
corner (release 2.x's in section 16.2). Each figure comes from the arrival file of its corner
(section 11) and goes with the Liberty model of the same corner, since both
are written in one timing session with the same parasitics. The slow and
fast figures are estimates, because their parasitics are scaled.

=========  ========  ========  ========
Clock      Slow      Typical   Fast
=========  ========  ========  ========
``clk``    2.032 ns  1.325 ns  0.921 ns
``aclk``   0.516 ns  0.337 ns  0.239 ns
=========  ========  ========  ========

The Liberty model holds only the earliest and latest arrival, 1.003 to
2.258 ns for ``clk`` at slow. The earliest is an SRAM clock pin, which is
clocked about 1 ns ahead of the registers, so the chip must take the mean
from the arrival file and not from the model.

Each reset is asserted asynchronously and released inside the block through
a synchronizer on its own clock, so the chip needs no release timing at the
pins. The path from each reset pin to every clear pin is held to one core
period. Each reset must be held for at least 8 ``aclk`` periods and 16
``clk`` periods, whichever is longer, with both clocks running, and either
may be asserted alone. The effect of each is stated in the Interface
Description, section 7.

In operation ``test_mode`` and ``scan_en`` are tied low. In scan shift both
are high, both clocks run at 25 MHz, and the 16 chains run from
``scan_in[i]`` to ``scan_out[i]``, chains 0 to 14 on ``clk`` and chain 15 on
``aclk``. The scan ports have 10 ns each way at the tester.

6 Port Budgets
==============

The block is timed with the external delays, drivers and loads listed below.
Each delay counts from the mean clock arrival at the block's registers. The
clock uncertainty is 0.23 ns for setup and 0.05 ns for hold, and the block
applies a 5% derate to its own cells and nets.

=====================================  =====  ===========  ===========  =============  ========
Ports                                  Clock  Input (ns)   Output (ns)  Driver         Load
=====================================  =====  ===========  ===========  =============  ========
``in_*`` (front-end decimator)         clk    0 to 3.1                  ``buf_4``
``out_ready`` (formatter)              clk    0 to 4.2                  ``buf_4``
``out_valid``, ``out_data``,           clk                 0 to 4.2                    20 fF
``out_lane``, ``out_header``,
``out_last`` (formatter)
AXI4-Lite inputs                       aclk   0 to 7.7                  ``buf_4``
AXI4-Lite outputs                      aclk                0 to 7.7                    10 fF
``scan_in``, ``scan_out`` (shift)      both   0 to 10.0    0 to 10.0    ``buf_4``      10 fF
=====================================  =====  ===========  ===========  =============  ========

The driver is the kit's ``sg13g2_buf_4``. The neighbours must meet these
budgets:

* The front end's clock-to-output delay and wire must bring ``in_*`` to the
  block's pins within 3.1 ns of the clock, and must not change them before
  the clock edge.
* The block delivers the output bus at its pins 4.2 ns before the next
  clock edge, so the formatter's wire and setup together may take 4.2 ns.
  The block's outputs change no earlier than the clock edge, so the
  formatter's hold must be met by its wire and clock alone.
* The formatter's clock-to-output delay and wire must bring ``out_ready``
  to the block's pin within 4.2 ns, and must not change it before the clock
  edge.
* The AXI4-Lite interconnect has 7.7 ns of the 15.384 ns ``aclk`` period
  each way, on the same terms.

The Liberty models give each port's delay against its load and transition,
so the chip times its real wires with them. Sign-off measured a port skew
of 0.280 ns, the largest spread of the port registers' clock arrival about
their mean, on release 2.0's layout (Release 2.0, section 5), against
0.167 ns on the layout of commit 9e283e6.

7 Front-End Input Contract
==========================

The input has no backpressure, so the front end must keep these rules:

* At most one beat per cycle, a beat being a cycle with ``in_valid`` high.
* ``in_start`` with beat 0 of each interferogram, and ``in_tag`` and
  ``in_dir`` valid in that cycle.
* Consecutive starts at least ceil(1,280 / ``LANES``) cycles apart, which is
  640 with two lanes, 427 with three and 320 with four. The block is built
  with three lanes.
* All 256 beats of an interferogram before the next start. They may be
  spread with gaps over that interval.

An interferogram cut short by the next start is dropped and counted, and
beats outside an interferogram are ignored and counted. Neither disturbs
later interferograms or their bins. Starts are ignored while
``CONTROL.ENABLE`` is clear and during a core reset. The cases are listed in
the Interface Description, section 2.3.

8 Output Stream
===============

8.1 Packets and reassembly
--------------------------

Each bin leaves as one packet of 257 beats: a header beat with
``out_header`` high, then 256 sum beats, the last with ``out_last`` high.
Every beat carries its lane in ``out_lane``. The beats of one lane come in
order, but beats of different lanes interleave, so the formatter reassembles
packets by lane:

#. It keeps one packet in progress for each value of ``out_lane``.
#. A beat with ``out_header`` high starts the packet of its lane.
#. Each later beat of that lane is the next sum beat, sums of samples 4j to
   4j+3 in beat j.
#. The beat with ``out_last`` high completes the packet.

Packets of different lanes complete in the order that their lanes send
them, which is not the order of the bins' first starts. The header's
``TAG`` and ``DIR`` identify the bin, and ``DROPPED`` marks a lane that
dropped an interferogram since its previous header. The header layout is in
the Interface Description, section 5.1.

A core reset drops ``out_valid`` at once and can cut packets short. The
formatter discards any packet in progress when the block's core reset is
asserted.

8.2 Formatter acceptance contract
---------------------------------

A beat moves when ``out_valid`` and ``out_ready`` are both high. The
formatter may hold ``out_ready`` low within the limits listed below.

============  ==================================================
``LANES``     ``out_ready`` low at most
============  ==================================================
2             166 cycles in any window of 1,280 cycles
3 or 4        236 cycles in any window of 1,281 cycles
============  ==================================================

The limits hold when the stall is repeated in every window, which is how a
formatter that pauses once per packet behaves. A single longer stall, up to
381 cycles with three lanes, is absorbed once but must not recur in every
pass. Beyond the contract the block stays correct, but its lanes slow and
later interferograms are dropped as overruns and counted in ``OVERRUNS``.
Nothing hangs. The limits are derived in the Specification, section 4.4.

9 Software Start-Up
===================

After power-up or any core reset, software brings the block up in this
order:

#. Wait for ``RESET_STATUS`` bit 0 to read 0.
#. Load the reference memory. Its contents are undefined after every core
   reset.
#. Write ``COADD_PIXELS``, ``ZPD_NOMINAL``, ``SPIKE_THRESHOLD`` and
   ``REF_BANK``, and from release 1.1 on ``SPIKE_MIN_PIXELS`` if the spike
   test is to start later than the bin's second pixel.
#. Set ``CONTROL.ENABLE``.

From release 2.1 on, a ``SPIKE_THRESHOLD`` of 0 turns the spike test off
(section 15.1).

After a register reset alone the core keeps running, and nothing needs to be
loaded again. A new reference is written into an unused bank and selected by
``REF_BANK``, which each interferogram samples at its start.

10 Layer Density
================

The block contains no metal fill. Its density over the die, measured by
``scripts/metal_density.py`` on the streamed GDS of release 2.0's layout,
is listed below with the lowest and highest density of a
100 x 100 um tile and the kit's global range for the chip. Density counts
drawn and fill shapes less slits.

==========  ========  ===================  ============================
Layer       Die       Tiles, low to high   Kit global range (rules)
==========  ========  ===================  ============================
Activ       34.26%    17.51% to 42.64%     35% to 55% (AFil.g, AFil.g1)
GatPoly     22.60%    14.95% to 36.04%     at least 15% (GFil.g)
Metal1      28.75%    7.21% to 40.71%      35% to 60% (M1.j, M1.k)
Metal2      16.65%    0.12% to 39.30%      35% to 60% (Mn.j, Mn.k)
Metal3      22.15%    0.12% to 41.43%      35% to 60% (Mn.j, Mn.k)
Metal4      20.36%    0.38% to 48.90%      35% to 60% (Mn.j, Mn.k)
Metal5      9.51%     0.40% to 19.03%      35% to 60% (Mn.j, Mn.k)
TopMetal1   12.62%    7.84% to 12.80%      25% to 70% (TM1.c, TM1.d)
TopMetal2   0.00%     0.00%                25% to 70% (TM2.c, TM2.d)
==========  ========  ===================  ============================

The lowest tiles of Metal1 to Metal5 lie in the column along the east edge,
which is 40.84 um wide. The chip's fill must bring every layer into its
range over the chip, and the kit also sets
25% to 75% for Metal1 to Metal5 in any 800 x 800 um window (MFil.h, MFil.k).
Fill over the block must keep the kit's spacing to the block's shapes, and
Metal5 fill must stay out of the corridors of the reserved tracks
(section 3).

11 Hand-Off Views
=================

``make views`` writes the hand-off views from the final layout. Each view,
with the corner and parasitics that it rests on, is listed below. The
extraction is OpenRCX with the kit's nominal rules, run once on the final
layout. The slow and fast parasitics are that extraction with its
capacitance multiplied by 1.12 and 0.88, the same rule that sign-off uses for
its max RC and min RC corners, and the resistance is nominal in all three.
The slow and fast figures are therefore estimates.

=====================  ==============================  ============================================
View                   File                            Corner and parasitics
=====================  ==============================  ============================================
GDS                    ``coadd.gds``                   Routed block with the kit's cell and SRAM
                                                       layouts
LEF abstract           ``coadd.lef``                   Size, pins and blockage (sections 2 to 4)
Liberty, slow          ``coadd_slow.lib``              Cells and SRAMs at 1.08 V, 125 °C, slow
                                                       parasitics (estimate)
Liberty, typical       ``coadd_typical.lib``           Cells and SRAMs at 1.20 V, 25 °C, nominal
                                                       parasitics
Liberty, fast          ``coadd_fast.lib``              Cells at 1.32 V, -40 °C, SRAMs at 1.32 V,
                                                       -55 °C (the kit's only fast SRAM model),
                                                       fast parasitics (estimate)
Clock arrival          ``coadd_slow_arrival.txt``,     Mean clock arrival at the registers, for
                       ``coadd_typical_arrival.txt``,  the Liberty model of the same corner
                       ``coadd_fast_arrival.txt``      (section 5)
Netlist                ``coadd.v``                     Without supplies and fill cells, for
                                                       simulation and timing
Netlist with supplies  ``coadd_lvs.v``                 Every cell with its supply pins, for LVS
SPEF                   ``coadd_slow.spef``,            Nominal extraction, capacitance x1.12,
                       ``coadd_typical.spef``,         x1.00 and x0.88
                       ``coadd_fast.spef``
SDC                    ``func.sdc``, ``shift.sdc``     One file per mode, standing alone. The
                                                       mean clock arrival of each clock is
                                                       replaced by the register clock pin that
                                                       stands for it on the final layout, chosen
                                                       with the slow and fast corners loaded
Pin order              ``pin_order.txt``               Section 2
Layer density          ``density.rpt``                 Section 10
=====================  ==============================  ============================================

The Liberty models cover ``func`` mode with propagated clocks, so their
arcs include the block's clock insertion. They leave out the path
exceptions that name ``-through`` or ``-to`` points, so they can be tighter
than the block at ``scan_out`` and on the paths between the two clocks.
Scan shift is timed by the block's own sign-off with the ``shift``
constraints.

The manufacturability rule check of the routed block and its report are
handed over with the views.

12 Release 1.1
==============

Release 1.1 is change 1 (``SPIKE_MIN_PIXELS``), made as an ECO on release
1.0's final database. For the chip it changes only what is listed below.

=====================  ================================================================
View                   Change from release 1.0
=====================  ================================================================
Ports, pins, outline   None; the pin order is the same file
Abstract               Antenna figures of the pin ``aclk``, whose trunk the router
                       moved; no shape
Netlists, GDS          385 cells added and 253 removed, all inside the block
Liberty, SPEF          New, from the ECO's final database; port budgets met as before
SDC                    Unchanged
Software               ``SPIKE_MIN_PIXELS`` at 0x04C (Interface Description, section
                       6.2); its reset value keeps release 1.0's behaviour
=====================  ================================================================


13 Spare Cells and Metal-Only Changes
=====================================

From release 2.0 on, the block holds 86 clusters of spare cells for fixes
made on metal alone. Each cluster holds two ``sg13g2_inv_2``, two
``sg13g2_nand2_2``, two ``sg13g2_nor2_2``, one ``sg13g2_a21oi_1``, one
``sg13g2_o21ai_1``, one ``sg13g2_mux2_1``, one ``sg13g2_xor2_1``, one
``sg13g2_buf_4``, one ``sg13g2_sdfrbp_1`` and four ``sg13g2_tielo``. Every
input is tied low but the flop's clock and reset, and every output is open.
Cell and net names start with ``spare_``. The clusters stand four in each
SRAM pin channel, four in each strip beside a stack and on a grid of about
200 um south of the stacks, so that no row site is more than 150 um from
one along a path round the SRAMs. The flops are ``clk`` sinks on the core
reset, except in the two clusters beside the register bridge in the west
strip, which are ``aclk`` sinks on the register-side reset. The
Specification, section 8.7, gives the placement and the check.

The spares are timed and checked with the rest of the block. Their outputs
load nothing, so they add no path at the ports, and the views carry them
like any other cell.

A metal-only change is delivered as a new release of the block with the
same outline, pins and views. What it changes and keeps for the chip is
listed below.

=========================  ==================================================
Layers                     In a metal-only change
=========================  ==================================================
Activ, GatPoly, implants,  Unchanged: every cell, spare and fill cell stays
wells, Cont                where it is
Metal1 to Metal5, Via1     Changed where spare or tie cells are connected and
to Via4                    nets are cut or rerouted
TopVia1, TopMetal1         Unchanged: the supply straps and pins stay
TopMetal2                  Not used by the block
=========================  ==================================================

The reserved Metal5 tracks stay free in a metal-only change, and the
manufacturability rule check runs on it as on any release. Release 2.1 is
the first such change (section 15).

14 Release 2.0
==============

Release 2.0 holds change 1 in the RTL, places each lane's logic in its own
column and adds the spare cells of section 13. Its function and register
map are release 1.1's. For the chip it changes only what is listed below,
against the views of release 1.1.

=====================  ================================================================
View                   Change from release 1.1
=====================  ================================================================
Ports, pins, outline   None; the pin order is the same file, and the SRAMs keep their
                       places (section 1)
Abstract               Antenna figures of the pins only; no shape, pin or obstruction
Netlists, GDS          Placed and routed anew, with the 86 spare clusters
Liberty, SPEF          New, from release 2.0's final database; port budgets met as
                       before. The mean clock arrival at slow is 1.980 ns for ``clk``
                       and 0.560 ns for ``aclk`` (release 1.1: 2.008 and 0.408 ns)
SDC                    Unchanged
Software               Unchanged from release 1.1
=====================  ================================================================

15 Release 2.1
==============

Release 2.1 is change 2, made as a metal-only change on release 2.0's final
layout with its spare cells. Every cell, fill cell included, stays where
release 2.0 placed it, and the outline, pins, grid and clock tree are
release 2.0's. The Specification, section 12, describes the change.

15.1 Software
-------------

A ``SPIKE_THRESHOLD`` of 0 now turns the spike test off. The register map,
the reset values (``SPIKE_THRESHOLD`` 0xFFFF, ``SPIKE_MIN_PIXELS`` 1), reads
and writes, the header and the counters are those of release 2.0. The
meaning of each threshold is listed below.

===================  ===============================  ===============================
``SPIKE_THRESHOLD``  Releases 1.x and 2.0             Release 2.1
===================  ===============================  ===============================
0                    Every tested sample that         Test off. Samples are added as
                     differs from the running mean    they are and no spike is
                     is replaced by the mean          counted
1 to 0xFFFF          A tested sample more than the    The same
                     threshold from the mean is
                     replaced by the mean
===================  ===============================  ===============================

Software that relies on the old behaviour near 0 must write 1 instead,
which replaces every sample more than 1 from the mean. A write during
traffic applies from the next start, as before. The Interface Description, sections
3.3 and 6.3, states the test and a write that lands near a start.

15.2 Spare cells used
---------------------

Change 2 uses 21 spare cells in six clusters, and no flop. They are listed
below by cluster, and the committed spare ledger lists each cell with its
use.

=======  =========================  ============================================
Cluster  Place                      Cells used
=======  =========================  ============================================
24       Beside the register block  Two ``sg13g2_nor2_2``, two
                                    ``sg13g2_nand2_2``, ``sg13g2_a21oi_1``,
                                    ``sg13g2_mux2_1``, ``sg13g2_buf_4``
71       Beside the register block  Two ``sg13g2_nor2_2``, ``sg13g2_a21oi_1``,
                                    ``sg13g2_buf_4``
72       Beside the register block  Two ``sg13g2_nor2_2``, two
                                    ``sg13g2_nand2_2``, ``sg13g2_a21oi_1``,
                                    ``sg13g2_mux2_1``, ``sg13g2_buf_4``
58       Lane 0 control             ``sg13g2_mux2_1``
64       Lane 1 control             ``sg13g2_mux2_1``
65       Lane 2 control             ``sg13g2_mux2_1``
=======  =========================  ============================================

The other 80 clusters are whole, and the three lane clusters keep every
cell but their multiplexer. Every row site still lies within 146.7 um of
a cluster as placed. Measured from the clusters left whole alone, the
farthest row site is 330.9 um away, beside the register block at (187.5,
667.3) um, so a later fix there would take the unused cells of clusters
24, 71 and 72 first.

15.3 Masks
----------

Release 2.1 changes at most Metal1 to Metal5 and Via1 to Via4. Activ,
GatPoly, the implants and wells, Cont, TopVia1 and TopMetal1 are those of
release 2.0, and the block still has no TopMetal2 shape. The layer-by-layer
comparison of the GDS of releases 2.0 and 2.1 finds the nine masks below
changed, and no other.

=========  ======  ================================
Mask       Layer   Shapes removed and added
=========  ======  ================================
Metal1     8/0     60 and 79
Via1       19/0    60 and 79
Metal2     10/0    474 and 681
Via2       29/0    148 and 299
Metal3     30/0    628 and 898
Via3       49/0    126 and 235
Metal4     50/0    585 and 1,543
Via4       66/0    220 and 709
Metal5     67/0    347 and 1,136
=========  ======  ================================

52 nets are routed again. Every other net keeps its wiring exactly, clock
trunks included, and the reserved Metal5 tracks stay free. Antenna
violations are fixed by routing alone, so the block gains no diode.

15.4 Views
----------

For the chip, release 2.1 changes only what is listed below, against the
views of release 2.0.

=====================  ================================================================
View                   Change from release 2.0
=====================  ================================================================
Ports, pins, outline   None. The pin order is the same file, and the SRAMs keep their
                       places (section 1)
Abstract               None. The abstract equals release 2.0's line for line,
                       antenna figures included
GDS                    Metal1 to Metal5 and Via1 to Via4 only (section 15.3)
Netlists               The same instances. The 21 used spares are connected into the
                       logic, and three select nets are cut
Liberty                New, from the ECO's final database. Only the paths through the
                       change are retimed, and they run between core registers, so
                       no arc of the model passes through them
SPEF                   New, from the ECO's final database. The 52 nets routed again
                       have new parasitics, and their neighbours new coupling
SDC                    Unchanged
Software               A threshold of 0 turns the spike test off (section 15.1)
=====================  ================================================================

16 Release 3.0
==============

Release 3.0 holds release 2.1's function, with change 2 now in the RTL, 29
more clock gates on registers that load in few cycles (71 in all), and a
new layout: placed, clocked and routed anew on release 2.x's floorplan. The
Specification, sections 5.5, 8.6 and 13, describes the gates, the clock
tree and the power. For the chip it changes only what is listed below,
against the views of release 2.1.

16.1 Software
-------------

Nothing changes for software. The register map, reset values, the
threshold rule of release 2.1 (section 15.1), the header and the counters
stay as they are; a clock gate only stops registers whose value would not
change.

16.2 Pins, abstract and clock arrival
-------------------------------------

The ports, pins, pin order (the same file), outline, SRAM places and
orientations, power grid and supply pins are release 2.x's. The abstract
was compared line by line with release 2.0's, rebuilt from its own commit:
every line that differs is an antenna figure of a pin, and no shape, pin or
obstruction differs.

The mean clock arrival at the registers, which the port budgets count from
(section 5), moved as listed below. The chip's tree should be balanced to
release 3.0's figures.

=========  =======  ===================  ===================
Clock      Corner   Release 2.x          Release 3.0
=========  =======  ===================  ===================
``clk``    Slow     1.980 ns             1.767 ns
``clk``    Typical  1.314 ns             1.157 ns
``clk``    Fast     0.931 ns             0.804 ns
``aclk``   Slow     0.560 ns             0.518 ns
``aclk``   Typical  0.360 ns             0.338 ns
``aclk``   Fast     0.249 ns             0.240 ns
=========  =======  ===================  ===================

16.3 Port arcs
--------------

Every arc of the three Liberty models was compared with release 2.1's
(``scripts/port_arcs.py``, run by ``make views``): 9,096 records, of which
6,705 moved by more than 2 ps (or 1% on transitions and capacitances), and
none was added or removed. The changes are stated group by group, with the
range of each shift, in ``doc/port_arc_changes.tsv``, which the comparison
holds the views to. Every port budget of section 6 is still met in
sign-off. The changes by port at the slow and fast corners are summarized
below (shifts of the arc's values; a positive setup or hold figure asks
more of the chip).

=================  ==========================================  ================  ================
Ports              Arc                                         Slow              Fast
=================  ==========================================  ================  ================
``clk``            Earliest and latest arrival in the model    -0.13, -0.48 ns   -0.12, -0.29 ns
``clk``            Minimum pulse width                         -0.13 to -0.16    -0.12 to -0.13
                                                               ns                ns
``clk``            Longest internal path (minimum period)      -0.23 ns, to      +0.04 ns
                                                               6.83 ns
``clk``            Pin capacitance, limit on its transition    +0.087 pF,        +0.068 pF,
                                                               -0.05 ns          -0.04 ns
``aclk``           Longest internal path (minimum period)      +0.19 ns, to      +0.06 ns
                                                               4.89 ns
``in_*``           Setup                                       -0.05 to +0.49    -0.09 to +0.30
                                                               ns                ns
``in_*``           Hold                                        -0.33 to -0.14    -0.16 to -0.08
                                                               ns                ns
``out_ready``      Setup                                       +0.04 to +0.24    -0.09 to +0.07
                                                               ns                ns
``out_ready``      Hold                                        -0.21 to -0.04    -0.07 to 0 ns
                                                               ns
``out_*``          Clock to output                             -0.78 to +0.16    -0.32 to +0.04
                                                               ns                ns
``axi_*`` inputs   Setup                                       -0.79 to +0.74    -0.31 to +0.28
                                                               ns                ns
``axi_*`` inputs   Hold                                        -0.46 to +0.27    -0.15 to +0.10
                                                               ns                ns
``axi_*`` outputs  Clock to output                             -0.29 to +0.33    -0.09 to +0.11
                                                               ns                ns
``scan_out``       Clock to output                             -0.59 to +0.63    -0.37 to +0.20
                                                               ns                ns
``rst_n``,         Recovery at the pin                         +0.34, -0.43 ns   +0.19, -0.19 ns
``aresetn``
``rst_n``,         Pin capacitance                             -0.037, -0.050    -0.029, -0.040
``aresetn``                                                    pF                pF
``scan_en``        Limit on its transition                     -0.44 ns          -0.35 ns
Other inputs       Pin capacitance                             within 0.005 pF   within 0.005 pF
=================  ==========================================  ================  ================

The port paths change with the new tree and placement. The ``clk`` pin now
feeds the root buffer and its copy, which share the root net's loads
(Specification, section 8.6), so its capacitance rose by 0.087 pF at slow
and its arrivals came earlier. ``out_ready`` now reaches the enables of
the merge's output and skid gates as well as its registers (Specification,
section 5.5), so its setup and hold arcs move by themselves and not only
with the clock arrival. The reset pins feed reset trees rebuilt after
placement, which changes their capacitance and recovery arcs, and
``scan_en`` now also reaches the test enables of the 29 new gates. The
longest internal path on ``aclk`` grew by 0.19 ns at slow and stays 10.5
ns inside its 15.384 ns period.

16.4 Power
----------

The workload power at the typical corner falls from release 2.1's 99.79 mW
to 81.80 mW (Specification, section 13.3). The supply pins and the grid
are unchanged, and the static IR drop in sign-off is 0.14% (release 2.1:
0.07%).

16.5 Views
----------

For the chip, release 3.0 changes only what is listed below, against the
views of release 2.1.

=====================  ================================================================
View                   Change from release 2.1
=====================  ================================================================
Ports, pins, outline   None. The pin order is the same file, and the SRAMs keep their
                       places (section 1)
Abstract               Antenna figures of the pins only; no shape, pin or obstruction
                       (section 16.2)
GDS, netlists          Placed and routed anew, with the 86 spare clusters placed afresh
                       with the same contents
Liberty                New, from release 3.0's final database; the clock arrival and
                       the port arcs move (sections 16.2 and 16.3)
SPEF                   New, from release 3.0's final database
SDC                    Unchanged
Software               Unchanged from release 2.1
=====================  ================================================================


17 Release 4.0
==============

Release 4.0 is a faster speed grade of release 3.0: the same function,
RTL, ports, pins, outline, SRAM places and clocking, closed with ``clk``
at 6.667 ns (150 MHz) at the slow corner, placed, clocked and routed anew.
The chip may run the core clock at any rate from the ``aclk`` rate up to
150 MHz; the cycle counts of sections 7 and 8 do not change with it.
``aclk`` stays at up to 65 MHz and scan shift at 25 MHz. The
Specification, sections 5.1 and 7, gives the budgets. For the chip it
changes only what is listed below, against the views of release 3.0.

17.1 Software
-------------

Nothing changes for software. The register map, reset values and
counters are release 3.0's. At 150 MHz one interferogram is taken every
427 cycles, 2.85 us.

17.2 Pins, abstract and clock arrival
-------------------------------------

The ports, pins, pin order (the same file), outline, SRAM places and
orientations, power grid and supply pins are release 3.0's. The abstract
was compared line by line with release 3.0's: every line that differs is
an antenna figure of a pin, and no shape, pin or obstruction differs.
The mean clock arrival at the registers, which the port budgets count
from (section 5), moved as listed below. The chip's tree should be
balanced to release 4.0's figures.

=========  =======  ===================  ===================
Clock      Corner   Release 3.0          Release 4.0
=========  =======  ===================  ===================
``clk``    Slow     1.767 ns             2.070 ns
``clk``    Typical  1.157 ns             1.332 ns
``clk``    Fast     0.804 ns             0.906 ns
``aclk``   Slow     0.518 ns             0.520 ns
``aclk``   Typical  0.338 ns             0.336 ns
``aclk``   Fast     0.240 ns             0.236 ns
=========  =======  ===================  ===================

17.3 Port arcs
--------------

Every value of every table of the three Liberty models was compared with
release 3.0's (``scripts/port_arcs.py`` against
``runs/release3.0_port_arcs.tsv``, run by ``make views``): 9,096 records
and 224,477 values. 6,929 records changed, none was added or removed, and
6,322 of the changes are tables whose index points moved. The index points
of a constraint or delay table follow the transition limits of its pins,
and the ``clk`` pin's limit rose by 0.045 ns at slow, so most of the
models' tables are restated by their new values. The changes are stated
group by group in ``doc/port_arc_changes.tsv``, as a range of shifts
where the index points stayed and as the range of new values where they
moved, and the comparison holds the views to it. The main changes for the
chip are listed below.

===================  ==========================================  ===================  ===================
Ports                Arc                                         Slow                 Fast
===================  ==========================================  ===================  ===================
``clk``              Mean arrival                                +0.30 ns             +0.10 ns
``clk``              Longest internal path (minimum period)      6.24 ns (6.83)       2.54 ns (2.91)
``clk``              Pin capacitance                             0.010 pF (0.106)     0.011 pF (0.089)
``clk``              Limit on its transition                     +0.045 ns            +0.040 ns
``aclk``             Longest internal path (minimum period)      +0.46 ns             +0.21 ns
``in_*``             Setup, new values                           -1.70 to +0.07 ns    -0.81 to +0.08 ns
``in_*``             Hold, new values                            +0.49 to +2.06 ns    +0.15 to +0.97 ns
``out_ready``        Setup, new values                           -0.87 to +0.22 ns    -0.46 to +0.11 ns
``out_*``            Clock to output, new values                 2.55 to 4.87 ns      1.08 to 2.05 ns
``axi_*`` inputs     Setup, new values                           -0.34 to +3.67 ns    -0.22 to +1.39 ns
``scan_en``          Pin capacitance                             +0.065 pF            +0.051 pF
Other inputs         Pin capacitance                             within 0.012 pF      within 0.009 pF
===================  ==========================================  ===================  ===================

The ``clk`` pin now feeds the root buffer alone, so its capacitance fell
to a tenth. Its mean arrival rose by 0.30 ns at slow with the tree's
balance, and the longest path inside the block is now 6.24 ns at slow,
within the 6.667 ns period. Every port budget of section 6 is met in
sign-off at 6.667 ns: the input ports with +0.34 ns or more (``out_ready``
into the merge's pointer, +0.43 ns into its skid gate's enable) and the
outputs with +0.94 ns or more.

17.4 Power
----------

The workload power at the typical corner is 94.39 mW at 150 MHz, against
release 3.0's 81.80 mW at 130 MHz; release 3.0's split, each switching
kind scaled by the clock, gave 94.4 mW. The supply pins and the grid are
unchanged. The static IR drop in sign-off is 0.16% (release 3.0: 0.14%).

17.5 Views
----------

For the chip, release 4.0 changes only what is listed below, against the
views of release 3.0.

=====================  ================================================================
View                   Change from release 3.0
=====================  ================================================================
Ports, pins, outline   None. The pin order is the same file, and the SRAMs keep their
                       places (section 1)
Abstract               Antenna figures of the pins only; no shape, pin or obstruction
                       (1,398 lines differ from release 3.0's, every one an antenna
                       figure)
GDS, netlists          Placed and routed anew; the 86 spare clusters have the same
                       contents
Liberty                New, at 6.667 ns: the clock arrival and the port arcs move
                       (sections 17.2 and 17.3)
SPEF                   New, from release 4.0's final database
SDC                    The ``clk`` period of 6.667 ns, the crossing and reset bounds
                       with it, and the accumulator's two-cycle read, which stays
                       inside the block
Software               Unchanged
=====================  ================================================================
