.. ============================================================================
.. integration.rst : chip integration notes for coadd
.. ============================================================================

==================================
Stonefish-COADD Integration Notes
==================================

``coadd`` is the interferogram coadder of one spectral band. The chip holds
two instances, one per band, each with its front-end decimator and downlink
formatter to the south. The block is a hard macro, 2857.68 by 1428.84 um in
its first layout, with signals on Metal1 to Metal5, supply pins on
TopMetal1, and TopMetal2 left to the chip. The outline is not frozen yet: it
is fixed at RTL freeze, and the figures below are those of the first
layout. Its behaviour at the ports is specified in the
Stonefish-COADD Interface Description, and its floorplan and clocking in the
Stonefish-COADD Specification.

1 Placement
===========

Each instance is placed R0, long side south, with its input pins facing the
front end and its output pins facing the formatter. Mirrored placements are
not allowed, because the pin sides and the phase of the reserved Metal5
tracks depend on the orientation.

The instance origin must lie on a multiple of 1.68 um in y (four Metal5
tracks) and of 0.48 um in x. Every fourth Metal5 track, counted from the
block's origin, is kept free across the block for the chip's band-to-band
buses, and the alignment puts these tracks on the chip's own Metal5 grid.
The chip may route over the block only on those tracks and on TopMetal2. The
block's parasitics are extracted without the chip's wires on the reserved
tracks.

2 Pins
======

2.1 South edge
--------------

The south edge carries the input bus in its west part and the output bus in
its east part. Each bus follows its neighbour's pin order, with the control
pins at the bus's west end and the bits of the four samples or sums
interleaved, so that bit 0 of each comes first, then bit 1 of each. The order
from west to east is listed below.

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
Metal2 at a pitch of 2.88 um, 0.20 um wide and 1.00 um deep. The input group
spans x = 60.0 to 296.2 um and the output group x = 2414.9 to 2797.9 um
(pin centres from the block's origin), so each lies within 500 um of its
end of the edge. The exact positions are in the committed pin-order file,
which is a hand-off view.

2.2 West edge
-------------

The west edge carries the AXI4-Lite port (106 pins), ``clk``, ``rst_n``,
``aclk``, ``aresetn``, ``test_mode``, ``scan_en``, ``scan_in[15:0]`` and
``scan_out[15:0]``, 144 pins in all, on Metal3 at a pitch of 4.20 um, in
three groups listed below from south to north.

=========================================  ======  ==========================
Group                                      Pins    y (pin centres)
=========================================  ======  ==========================
``test_mode``, ``scan_en``, scan chains    34      42.8 to 181.4 um
``rst_n``, ``clk``, ``aclk``, ``aresetn``  4       500.2 to 512.8 um
AXI4-Lite                                  106     785.8 to 1226.8 um
=========================================  ======  ==========================

The AXI4-Lite port has no ``AWPROT`` or ``ARPROT`` inputs, and the chip
leaves those outputs of its interconnect open. No pins stand on the north or
east edges.

3 Output Stream
===============

3.1 Packets and reassembly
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

3.2 Acceptance contract
-----------------------

A beat moves when ``out_valid`` and ``out_ready`` are both high. The
formatter may hold ``out_ready`` low, within the limits listed below.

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

4 Front-End Input Contract
==========================

The input has no backpressure, so the front end must keep these rules:

* At most one beat per cycle, a beat being a cycle with ``in_valid`` high.
* ``in_start`` with beat 0 of each interferogram, and ``in_tag`` and
  ``in_dir`` valid in that cycle.
* Consecutive starts at least ceil(1,280 / ``LANES``) cycles apart, which is
  640 with two lanes, 427 with three and 320 with four.
* All 256 beats of an interferogram before the next start. They may be
  spread with gaps over that interval.

An interferogram cut short by the next start is dropped and counted, and
beats outside an interferogram are ignored and counted. Neither disturbs
later interferograms or their bins. Starts are ignored while
``CONTROL.ENABLE`` is clear and during a core reset. The cases are listed in
the Interface Description, section 2.3.

5 Power
=======

The block's supply pins are its TopMetal1 straps, which run north to south
over the full block height, 3.2 um wide, with VDD and VSS alternating
25.2 um apart, so each net every 50.4 um. The first VSS strap is centred at
x = 23.52 um and the first VDD strap at x = 48.72 um, 56 straps of each net
in the first layout. The chip feeds them from its own TopMetal2 straps, which
run east to west across the block and cross every TopMetal1 strap. The
chip's TopMetal2 straps over the block are listed below, with positions from
the block's origin.

=============================  =============================================
Item                           Value
=============================  =============================================
Direction                      East to west, across the full block width
Width                          10 um
Pitch                          VDD and VSS alternating 50 um apart, each net
                               every 100 um (14 straps per net over the
                               block)
Position (strap centres)       VDD at y = 39.42 + 100 k um, VSS at
                               y = 89.42 + 100 k um, k = 0 to 13
Gap between neighbours         40 um
Connection                     A TopVia2 array at every crossing with a
                               TopMetal1 strap of the same net
=============================  =============================================

The straps are centred on the block's height, so their positions follow
the outline and are stated again when it is frozen.

TopMetal2 lines wider than 5 um that run side by side for more than 50 um
must be 5 um apart (the kit's rule TM2.bR). The 40 um gaps meet it with a
wide margin, and the chip must keep the same 5 um between these straps and
any other wide TopMetal2 wire, ring or bus that runs alongside them. The
block itself has no shape on TopMetal2.

The static IR-drop limit of 3% on each rail is the block's share. The block
measures it from its TopMetal1 pins to the cell rails, with the TopMetal2
crossings above as ideal sources at the positions in the table, 784 for each
net, which ``scripts/power_sources.py`` writes from the block's layout into
the sign-off configuration. Sign-off measured 0.11% on the routed block
(Sign-off Runs, section 2). The
drop in the chip's grid down to those crossings adds to it and must be held
within the chip's own share. If the chip changes the pitch or position of its
TopMetal2 straps, the block's IR analysis must be run again.

6 Clocks, Resets and Test
=========================

``clk`` (130 MHz) and ``aclk`` (65 MHz) are asynchronous to each other. The
port budgets (3.1 ns input from the front end, 4.2 ns each way to the
formatter, 7.7 ns each way on AXI4-Lite) count from the mean clock arrival
at the block's registers. The chip therefore balances the neighbours' clocks
to the block's insertion delay, which the Liberty model gives.

Both resets are asynchronous and active low. Each must be held for at least
8 ``aclk`` periods (123 ns) with both clocks running. Either may be asserted
alone, and its effect is stated in the Interface Description, section 7.

In operation ``test_mode`` and ``scan_en`` are tied low. In scan shift both
are high, both clocks run at 25 MHz, and the 16 chains run from
``scan_in[i]`` to ``scan_out[i]``, chains 0 to 14 on ``clk`` and chain 15 on
``aclk``.

7 Software Start-Up
===================

After power-up or any core reset, software brings the block up in this
order:

#. Wait for ``RESET_STATUS`` bit 0 to read 0.
#. Load the reference memory. Its contents are undefined after every core
   reset.
#. Write ``COADD_PIXELS``, ``ZPD_NOMINAL``, ``SPIKE_THRESHOLD`` and
   ``REF_BANK``.
#. Set ``CONTROL.ENABLE``.

After a register reset alone the core keeps running, and nothing needs to be
loaded again. A new reference is written into an unused bank and selected by
``REF_BANK``, which each interferogram samples at its start.

8 Hand-Off Views
================

The block is handed over with the views listed below. Timing views cover
the slow (1.08 V, 125 °C) and fast corners.

==================  ==========================================================
View                Content
==================  ==========================================================
GDS                 The routed block
LEF                 Abstract with size, pins and obstructions. Metal1 to
                    Metal4 are blocked, Metal5 is blocked except the reserved
                    tracks, and TopMetal2 is free
Liberty             Timing model of the ports in ``func`` mode, with the
                    clock insertion delay
Netlist             Verilog, with the scan chains and SRAM instances
SPEF                Parasitics of the routed block at each corner
SDC                 Constraints for ``func`` and ``shift``
Pin order           The committed pin-order file of section 2
Rule script         The manufacturability rule check and its report on the
                    routed block
==================  ==========================================================
