.. ============================================================================
.. release2.rst : lane columns, spare cells and closure of release 2.0
.. ============================================================================

===========
Release 2.0
===========

Release 2.0 is the base for the next tape-out and its metal-only changes.
It keeps release 1.1's function, with change 1 merged into the RTL, and
release 1.x's ports, pins, pin order, outline, SRAM places, grid, clock
structure, modes and limits. Two things are new in the layout: each lane's
logic fills its own column (Specification, section 8.2), and 86 clusters of
spare cells stand over the block (Specification, section 8.7). This record
gives the mechanism and its measurements, the spare plan, the runs that
decided closure, and the figures of release 2.0 beside release 1.1's.

1 Change 1 in the RTL
=====================

The RTL part of change 1's patch was applied to release 1.0's RTL, and the
port connection lists of ``coadd`` and ``coadd_lane`` and the reset block
and write decode of ``coadd_regs``, which the patch had left one column out
of alignment, were aligned again. ``diff -r -w`` between ``rtl/`` and
release 1.0's RTL with the patch applied is empty. The bench in ``tb/`` is
release 1.1's, and the design file lists its twelve runs.

On the merged RTL the sign-off bench, coverage and mutant checks pass as
they did for release 1.1: twelve runs, 99.8% of lines and 99.3% of
branches, and 27 of 30 and 17 of 20 mutants caught by the main bench alone
(``make bench``). Synthesis gives 71,247 cells, against 71,234 at release
1.1's ECO level, whose netlist came from the same RTL.

2 Lane Placement
================

2.1 Mechanism
-------------

Global placement runs with placement regions (``flow/regions.tcl``): one
for each lane, its column less a 30 um band at each column boundary and
less the shared zones, and one for each shared unit's zone. Regions were
chosen over a seeded start or guides because the placer keeps a region's
members inside its boxes in every round. The detailed placer treats a
region as a fence, so the regions leave the bands and the area round the
zones to no region, every cell added during the placement stage joins the
region that it lies in before each legalization, and the regions are
removed at the end of the stage. The tree, repair and hold buffers of the
later stages then find a legal site anywhere, next to what they serve.

The regions and their cells at the first global placement of the closure
layout:

.. code-block:: text

   regions: lane_0            22390 cells in  3 boxes,  1215243 um2
   regions: lane_1            22359 cells in  4 boxes,  1260468 um2
   regions: lane_2            22332 cells in  2 boxes,  1286038 um2
   regions: zone_input          270 cells in  1 boxes,    55158 um2
   regions: zone_output        1277 cells in  1 boxes,    78659 um2
   regions: zone_registers     2088 cells in  1 boxes,    94297 um2
   regions: zone_reference      463 cells in  1 boxes,    60797 um2

2.2 Column shares
-----------------

``scripts/check_columns.tcl`` counts each lane's synthesized cells by name,
and each cell that the flow added (tree, repair, hold and port buffers,
reset and scan-enable trees) with the one lane that its loads reach through
other added cells; a cell whose loads reach several units is shared. Spare,
fill and antenna cells are left out. A cell across a column boundary is
split by its width. The check fails below 90%.

The shares of release 1.0 (its layout is release 1.1's level ``coadd``,
rebuilt byte for byte) and of release 2.0 are listed below.

=======  ====================  ====================  ====================
Lane     Release 1.0, placed   Release 1.0, final    Release 2.0, final
=======  ====================  ====================  ====================
0        79.21%  FAIL          78.92%  FAIL          99.99%
1        71.38%  FAIL          71.07%  FAIL          100.00%
2        86.58%  FAIL          86.66%  FAIL          99.98%
=======  ====================  ====================  ====================

In release 1.0's final layout lane 0 has 83,715 um2 of its 413,026 um2 in
lane 1's column, in the south centre. Release 1.1's final layout gives
78.91%, 71.08% and 86.63%; the check also fails there on the 19 repair
buffers of change 1's ECO (``eco1_fanout*``), a family of names that it
does not know, which are left out of the shares. The unit pictures of both releases'
placements are ``runs/placement_units.png`` (release 1.0) and
``runs/placement_units_2.0.png``.

2.3 Cost
--------

The lanes no longer take the most convenient ground, so wires grow. The
half-perimeter wire length of the final layouts, summed by the units that
each net joins, rose from 5.02 m in release 1.1 to 5.69 m. Nets inside one
lane gave 0.35 m of the increase, since each lane now spreads over its
whole column at the placement density of 0.70. Nets of added cells alone
(tree, reset and spare tie nets among them) gave 0.14 m, nets inside the
merge zone 0.08 m, and nets between the register block at the west edge
and the reference logic or lane 0 0.08 m. The routed wire length is in
section 5.

3 Spare Cells
=============

``flow/spares.tcl`` places the clusters after the first global placement
and the scan chains. Its summary on the closure layout:

.. code-block:: text

   spares: 86 clusters (channel 24, strip 16, south 46), 0 added for the bound, 1376 cells, 19037 um2 (1.50 % of cell area)
   spares: flops on clk and _0340_, bridge flops on aclk and _0461_
   spares: farthest site 146.7 um from a cluster at 11.5 487.3 um (bound 150 um, 180601 sites)
   spares: 84 spare flops joined the nearest reset leaf, 2 the root of a reset without a tree

The plan asked for at least two clusters in each pin channel and about one
per 260 um of height in each strip. On the eight-neighbour grid the bound
of 150 um needs four in a 784 um channel (with three, sites at the
channel's ends are 159 um from the nearest) and four in a strip (164 um
with three). The south grid of about 200 um takes 46.

``scripts/check_spares.tcl`` on the final layout of the closure run:

.. code-block:: text

   pass  clusters                 86 clusters, 86 planned
   pass  contents                 86 of 86 clusters hold exactly 2 inv_2, 2 nand2_2, 2 nor2_2, 1 a21oi_1, 1 o21ai_1, 1 mux2_1, 1 xor2_1, 1 buf_4, 1 sdfrbp_1, 4 tielo
   pass  tie_inputs               2150 of 2150 inputs on a tie-low net of their own cluster
   pass  tie_fanout               344 tie nets, at most 7 loads (limit 8)
   pass  outputs_open             1118 outputs without a net
   pass  dont_touch               1290 of 1290 gates and tie cells dont_touch
   pass  bridge_clusters          spare_c25 and spare_c26 nearest the cells of u_axi
   pass  spare_clocks             84 flops on clk, 2 on aclk, through buffers and clock gates
   pass  spare_resets             84 flops on u_rst_core, 2 on u_rst_axi, through buffers (0 inverters, in pairs)
   pass  flop_padding             86 spare flops with 1 free site each side
   pass  spare_scan               86 spare flops off the chains (SCE and SCD tied low, outputs open)
   pass  distance                 farthest row site 146.7 um from a cluster at (11.5, 487.3) um, bound 150 um, 180601 sites on a 4 um grid

The check was seen to fail on copies of a final layout with spares that
were damaged on purpose:

* ``spare_c12_nand2_1/B`` disconnected from its tie net: ``FAIL tie_inputs
  spare_c12_nand2_1/B open``.
* Cluster ``spare_c13`` (lane 1's north channel) removed: ``FAIL clusters
  85 clusters, 86 planned``, ``FAIL zone channel_1_1 3 clusters (least
  4)`` and ``FAIL distance farthest row site 221.9 um from a cluster at
  (1371.5, 1259.3) um``.
* A spare flop stitched into a chain: the floorplan check fails with
  ``FAIL scan_coverage 9832 of 9831 scan flops on chains``.

The other own checks say how they treat the spares. The equivalence check
proves the routed netlist, spares included; their outputs are open, so
they reach no compared point. The scan shift states the 86 spare flops on
no chain. The four-state run on the final netlist runs them with the rest,
and the rule check checks them like every other cell and counts the 86
spare flops among the padded cells.

4 Runs that Decided Closure
===========================

Every run below used the same netlist (71,247 cells from the synthesis of
the merged RTL) and the fixed outline. The layout stages take about two
minutes from the floorplan to the final database on 8 threads, so each
idea was judged on a whole routed layout.

4.1 Regions alone
-----------------

With the regions and no spares the routed layout had setup +0.401 ns and
hold +0.061 ns in the flow, no router violation, and 99.97% or more of each
lane in its column at placement. The same stages without regions had
given +0.410 ns and +0.036 ns. The routed wire grew from 4.98 m (release
1.1's layout) to 5.85 m, for the reasons of section 2.3.

4.2 Spares on the reset root
----------------------------

The first layout with spares joined each spare flop's reset pin to the core
reset net before the reset buffer trees were built. Setup in the flow fell
to +0.075 ns, on a recovery check:

.. code-block:: text

   Startpoint: u_rst_core.u_sync.q$_DFF_PN0_
   Endpoint: spare_c21_sdfrbp_0 (recovery check against rising-edge clock clk)
      ...  reset_tree_340_2_3 ... reset_tree_340_1_31 ... reset_tree_340_0_253
           and 22 repair buffers on the way
   7.665   data arrival time

The reset tree groups its sinks by count. A spare flop in a pin channel,
where few flops have a reset, shared a leaf with sinks across the SRAMs,
and repair strung slew buffers along the branch. The spare flops now join
the nearest leaf of their reset tree with a load to spare, after the trees
are built. Setup rose to +0.599 ns. Hold at fast was +0.021 ns, just
above the ECO stage's target of +0.02 ns, so the target was raised to
+0.04 ns with repair to +0.06 ns (Specification, section 7.1); the stage
then added or resized 597 cells, routed with no violation, and left hold
at +0.116 ns in the flow.

4.3 First whole sign-off run
----------------------------

A whole sign-off run of that layout (``signoff run``, not from a clean
checkout) passed 28 checks, DRC and LVS among them, with setup +0.599 ns
and hold +0.117 ns, and failed the electrical check on one pin:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 280 s
         fail slew/func/slow_1p08V_125C: 1 pins over; worst g_lane[2].u_lane.u_ingest.u_pong.g_256x64.u_macro/A_DLY 1.002 ns (at most 1)

The SRAMs' ``A_DLY`` pins are tied high on the same net as the reset pins
of the flip-flops without a reset, and the reset tree builder had built a
buffer tree on that net. It grouped the sinks by count alone, so sparse
sinks shared leaves: 105 of that tree's 1,024 leaves spanned over 200 um,
the largest 1.75 mm. The tree's cells are held from repair, so nothing
mended the slew. Leaf groups are now also split until their sinks span at
most 150 um. On the rebuilt layout setup rose to +0.830 ns and hold to
+0.083 ns at sign-off, and the electrical check passed (``--only
electrical,slack,clocks``).

4.4 Clock skew
--------------

The skew of ``clk`` at the registers is 0.704 ns at slow (release 1.1:
0.334 ns). The earliest registers are lane 2's descriptor registers and a
spare flop at 1.78 ns, the latest lane 0's clock-gated lag unit registers
at 2.49 ns. The tree builder built the upper ``clk`` tree with 10 levels
(release 1.1: 12), so its nets near the root are longer and slower: on
the path to lane 0's lag unit 3 the three nets above the clock gate carry
0.49, 0.43 and 0.43 pF, where release 1.1's carried at most 0.25 pF, and
the tree builder's own estimate of its skew was 139 ps. Two trial runs from
the same placement did not mend it: a skew bound of 0.1 ns on the tree
builder gave 0.574 ns at slow, with setup +0.594 ns and hold +0.053 ns in
the flow, and a buffer distance of 250 um gave 0.604 ns with an insertion
delay of 3.48 ns. The tree stays as built. Timing meets at both corners,
and the port skew (0.280 ns) is within its 0.5 ns limit.

5 Figures
=========

The figures of release 1.1 (the level ``coadd_eco1`` in the closure run of
change 1) and of release 2.0 (the closure run of section 6) are listed
below. Slack is sign-off's, with its own extraction, 5% OCV and the
specification's uncertainty. Clock figures are ``scripts/measure_clocks.tcl``
on the final layout with the flow's extraction.

==================================  ===============  ================
Figure                              Release 1.1      Release 2.0
==================================  ===============  ================
Setup, slow, func                   +0.285 ns        +0.830 ns
Setup, fast, func                   +2.333 ns        +2.291 ns
Setup, slow, shift                  +0.285 ns        +2.558 ns
Setup, fast, shift                  +5.158 ns        +5.849 ns
Hold, fast, func and shift          +0.020 ns        +0.083 ns
Hold, slow, func and shift          +0.235 ns        +0.255 ns
``clk`` skew, slow and fast         0.334, 0.223 ns  0.704, 0.460 ns
``clk`` insertion, mean, slow       2.066 ns         2.035 ns
``aclk`` insertion, mean, slow      0.515 ns         0.615 ns
Port skew (sign-off, worst)         0.170 ns         0.280 ns
SRAM clock advance, slow            0.63 to 1.09 ns  0.62 to 1.05 ns
SRAM input hold, slow and fast      +0.250, +0.100   +0.269, +0.086
Synthesized cells (sign-off)        71,234           71,234
Placed cells (no fill)              84,660           86,093
Spare cells                         (none)           1,376
Routed utilization                  62.11%           62.80%
Wire length                         5.037 m          5.907 m
Wire capacitance, slow              885 pF           1,057 pF
Power on the workload               96.56 mW         99.78 mW
Static IR drop                      0.074%           0.070%
DRC, LVS, router markers            0, clean, 0      0, clean, 0
Lane column shares (final)          78.9, 71.1,      99.99, 100.00,
                                    86.6%            99.98%
==================================  ===============  ================

The figures that got worse have these causes:

* Wire length (+17%), wire capacitance (+19%) and power (+3.3%, of which
  switching +2.1 mW and clock +0.9 mW): the lanes spread over their whole
  columns, the register block moved to the west edge, and the spare tie
  nets and clock and reset branches to the spares were added (section 2.3).
* ``clk`` skew and port skew: the upper clock tree, section 4.4. The port
  registers take the worst port skew in shift mode, 0.280 ns at
  ``u_axi.core_settle_q[0]``, a ``clk`` register of the bridge at the west
  edge.
* ``aclk`` insertion (+0.10 ns): the bridge's registers now stand in the
  register zone, a 90 um strip along the west edge, instead of one cluster,
  and the tree also reaches the two spare flops of the bridge clusters.
* Setup at fast in func mode (-0.04 ns) and SRAM input hold at fast (-0.014
  ns) moved with the new placement; both are well within their limits.
* Utilization (+0.69 points): the spares (19,037 um2) and the hold cells
  of the ECO stage's higher target; it stays within 61 to 63%.

Worst paths with sign-off's parasitics (``make worst-paths``), func mode:

.. code-block:: text

   func mode, slow corner, setup
    slack ns  startpoint                                                   endpoint
      0.8212  g_lane[2].u_lane.u_accum.u_sums.g_512x64.u_macro/A_DOUT[10]  g_lane[2].u_lane.u_accum.taken[10]
      0.8282  g_lane[2].u_lane.u_accum.u_sums.g_512x64.u_macro/A_DOUT[13]  g_lane[2].u_lane.u_accum.taken[13]
      0.8501  g_lane[2].u_lane.u_accum.u_sums.g_512x64.u_macro/A_DOUT[14]  g_lane[2].u_lane.u_accum.taken[14]

   func mode, fast corner, hold
    slack ns  startpoint                                    endpoint
      0.0834  g_lane[2].u_lane.u_ingest.wdata_q[8]          g_lane[2].u_lane.u_ingest.u_pong.g_256x64.u_macro/A_DIN[8]
      0.0842  g_lane[2].u_lane.u_ingest.wdata_q[4]          g_lane[2].u_lane.u_ingest.u_pong.g_256x64.u_macro/A_DIN[4]
      0.0879  g_lane[2].u_lane.u_accum.fresh_even[1]        g_lane[2].u_lane.u_correlator.g_lag[0].u_lag.acc[14]/SCD

The worst setup path is now the read of lane 2's accumulator into its
capture registers, where release 1.1's was the register read through the
bridge's address holding register.

6 Closure Run
=============

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit
d9ef115 with an empty build folder, on 12 cores, in 65 minutes. Its final
DEF equals byte for byte that of the working build from which the views and
pictures of this record were made. It ended:

.. code-block:: text

   SIGNOFF PASS coadd: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   rules: PASS
   xstate: PASS, 12 control outputs known in all 561 samples after reset
   xstate: netlist: PASS, 11 control outputs known in all 561 samples after reset
   xstate: netlist: 86 spare flops (spare_*) in the run, reset with their domain, outputs open
   scan: PASS, 16 chains shifted 777 edges
   scan: 86 spare flops (spare_*) in the netlist, on no chain, not shifted
   floorplan check passed

The lock check had nothing to compare in the clone's folder, and the
record check wrote the figures into ``runs/signoff.csv`` instead of
comparing them. The floorplan check includes the column shares on the
placed and the final layout, the SRAM places against the integration
notes, and the spare check. The bench, coverage and mutant figures are
those of section 1; the mutants check counts 29 of 30 and 19 of 20 with
the SRAM pin-check bench. DRC ran 862 rules with no marker, and static IR
drop was 0.060% on VDD and 0.070% on VSS.

``make views`` on the same layout built every hand-off view and passed
each view's check:

.. code-block:: text

   metal_density: PASS, every layer measured
   views_lef_check: PASS
   views_liberty: PASS, report build/coadd/views/checks/liberty.rpt
   pin_order_check: PASS
   views_sdc_check: PASS
   views_sdc_check: PASS

The pin order file equals ``doc/pin_order.txt``, and the abstract differs
from release 1.1's only in the antenna figures of its pins.

``signoff run signoff/coadd.toml --release`` on commit fb436df, which
records these figures in ``runs/signoff.csv``, ran in the closure run's
build folder in 18 minutes:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 745 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS coadd: 30 passed; not applicable: frozen, rebuilt, levels, faults

At a release the main bench alone counts: 27 of 30 and 17 of 20 mutants,
99.8% of lines and 99.3% of branches. The release run's DRC left out the
kit's extra rules, as it does for a release of over 10,000 cells; the
closure run had run them with no marker.

CI (``bash .ci/run`` in a clean clone of commit 7d05313, with no HOME) gave
9 passed, 0 failed in about 11 minutes.

7 Not Checked
=============

* No metal-only change has been made on this release, so the use of the
  spares is planned, not tried. The spare gates and tie nets are
  dont_touch, and the database refuses to reconnect a pin of a dont_touch
  cell, so a change must lift the marks on the spares that it uses.
* The clock skew was not brought back to release 1.1's; the tree builder's
  choice of fewer, longer upper levels was measured but not traced further
  (section 4.4).
* The wire length breakdown of section 2.3 is by half perimeter, not by
  routed length, and the power increase was not split by cause beyond
  sign-off's switching, internal and clock parts.
* The lock check did not run in the closure clone's folder; ``signoff
  lock`` passes in the working tree, and CI runs it with the bench.
* The rtl check rests 3 of its 33,327 compare points on random simulation
  (``acc_sum[30]`` of each interpolator), as in release 1.x; the
  equivalence of the routed netlist with the RTL is a full proof.
* No chip flow has read the views, and the block has no metal fill; layer
  density stays below the kit's minimums on Metal1 to Metal5 and TopMetal1
  (Integration Notes, section 10).
