.. ============================================================================
.. change2.rst : change 2 as a metal-only ECO on release 2.0
.. ============================================================================

=========================================================
Change 2: Zero Threshold, Metal-Only ECO on Release 2.0
=========================================================

Change 2 makes a ``SPIKE_THRESHOLD`` of 0 turn the spike test off
(Specification, section 12). It is made on release 2.0's final layout with
its spare cells, changing only the wiring and vias of Metal1 to Metal5, and
is released as 2.1. ``make LEVEL=coadd_eco2 final`` checks the rebuilt
release layout against the committed base digest, synthesizes the patched
RTL with the release's script, and runs the ECO stage (``flow/eco2.tcl``,
``flow/eco2_route.tcl``, ``flow/eco2_finish.tcl``). The stage's reports are
in ``build/coadd_eco2/edit/`` and ``build/coadd_eco2/eco/``. Its final DEF
was the same, byte for byte, in every run of the stage at 8 threads, and
figures below come from the closure run of change 2 (section 10) unless
the text names another run.

1 The Patch
===========

``eco/change2.patch`` changes one RTL file and two bench files of release
2.0, and make applies it to a copy of ``rtl/`` and ``tb/``. In
``lane_ctrl`` the test-count select gains the zero term:

.. code-block:: systemverilog

   assign threshold_zero = cfg_spike_threshold == 16'd0;
   assign test_select    = (added_now[3:0] >= cfg_spike_min_pixels) & ~threshold_zero;
   assign test_count     = test_select ? added_now[3:0] : 4'd0;

The model tests a pixel only when the threshold sampled at its start is not
0. Of the twelve released runs only ``pixels`` relied on the old meaning of
0: its spike edge case called ``spike_edges(12, 0)``, whose saturated
running mean needed every differing sample to be replaced. The patch keeps
the case at a threshold of 1 with three lines of ``coadd_tb.sv``:

=====================================================  =====================================================
Release 2.0                                            Change 2
=====================================================  =====================================================
``spike_edges(12, 0);``                                ``spike_edges(12, 1);``
``if (threshold == 0 && random.chance(25)) begin``     ``if (threshold == 1 && random.chance(25)) begin``
``if (threshold > 0 && random.chance(20) && ...``      ``else if (threshold > 0 && random.chance(20) && ...``
=====================================================  =====================================================

Up to eleven pixels a full-scale running mean stays within 1 of its
samples, so at a threshold of 1 none of them is replaced and the planned
count stays exact. The ``else`` keeps a full-scale sample from a step that
would wrap.

The new directed runs are ``spike_off`` (threshold 0 with
``SPIKE_MIN_PIXELS`` 1 and 2, spikes in first and later pixels, every bin
equal to the plain sums with a spike count of 0), ``spike_one`` (a sample 1
from the mean kept, 2 from it replaced, then every single-bit threshold),
``spike_switch`` (0 and nonzero thresholds written under traffic, bins that
take both) and ``spike_race`` (G1). ``spike_race`` keeps a write of 0 over
a value, and of the value over 0, at a fixed ``aclk`` edge and moves the
start one core cycle at a time over 14 delays in each lane; each pixel
differs from the mean by 1 to 20 in nearly every sample and holds four real
spikes, so the old value, the new value and a mix give three different
packets. The model accepts the old or the new value's outcome, and the run
requires both in every lane and direction with one switch at the same
delay for both writes. With seed 13 every lane took the new value from the
start 2 core cycles after the write was taken.

A bench holds twelve runs at most, so ``spike_zero`` runs the four in
sequence, and the design file of ``coadd_eco2`` lists eleven of release
2.0's runs and ``spike_zero``. ``spike_start`` runs unchanged in an extra
bench, and release 2.0's bench runs its eleven runs but ``pixels``
unchanged on the patched design as a second extra bench.

Mutants of the new logic were made by hand in copies of ``lane_ctrl`` and
run in the simulator and in Verilator. Each was caught by the new runs.

============================================================  ==========================================
Mutant                                                        Runs that fail
============================================================  ==========================================
Zero term dropped from the select                             ``spike_off``, ``spike_one``,
                                                              ``spike_switch``, ``spike_race``
Detect reads bits 15:1                                        ``spike_one``, ``pixels``
Detect reads bits 14:0                                        ``spike_one`` (threshold 32,768)
Detect fed from a copy of the threshold one cycle late        ``spike_race`` (a mix at the landing delay)
Threshold stored in the lane one cycle late (G1's case)       ``spike_race``
Detect held one cycle after the register leaves 0             ``spike_race`` (switch delays differ)
============================================================  ==========================================

The first is also a ``[[fault]]`` of the sign-off configuration
(``tests/cases/zero_detect_dropped.patch``), which must turn the run
``spike_zero`` from pass to fail. The sign-off mutant draw of
``coadd_eco2`` put no mutant into the three new lines.

2 Estimate and Goals
====================

The estimate was made from the plan and the stage's netlist edit before the
first sign-off run. The detect takes 15 two-input merges in three clusters,
each lane one multiplexer, and each lane's flag one ``sg13g2_buf_4``: 21
spare cells, and no cell added, removed, resized or moved. The nets routed
again are the 16 tapped threshold nets, 21 new nets, the 3 select nets that
are cut and the 12 tie nets that lose a spare input, 52 in all. The goals of
``coadd_eco2`` are therefore 0 cells added, removed, resized and moved, and
at most 52 nets rerouted.

3 The Two Forms of the Detect
=============================

Both forms were built by the same stage (``ECO_DETECT_FORM=lane`` or
``register``) and routed with the final scripts, and are compared below
with the flow's extraction. The worst slack through the change is taken
through the spare cells in use.

===================================  =========================  =========================
Figure                               Beside the register block  In each lane
===================================  =========================  =========================
Spare cells, clusters                21 in 6                    48 in 9
Nets routed again                    52                         110
New nets, routed                     7.13 mm (21 nets)          3.25 mm (48 nets)
Existing nets, before and after      14.87 and 17.34 mm         36.55 and 42.44 mm
                                     (19 nets)                  (35 nets)
Added wire in all                    9.60 mm                    9.14 mm
Setup through the change, slow       +0.641 ns                  +1.456 ns
Hold through the change, fast        +0.566 ns                  +0.622 ns
===================================  =========================  =========================

The added wire is nearly equal, since the lane form taps the threshold
nets where they reach each lane and routes them again over their whole
length. The form beside the register block uses less than half the
spares, routes half as many nets again and disturbs 19 existing nets
rather than 35, and it leaves the lanes' clusters whole but for one
multiplexer each. It costs 0.8 ns of the new path's setup margin, which
still leaves it at +0.64 ns, so it was built.

The detect stands beside the threshold register's flops, about (75, 600)
um. The nearest whole cluster is 71, at (119, 586) um, and the two nearest
to it are 72, at (305, 586) um, and 24, at (61, 775) um. The lane gates
take the multiplexers of clusters 58, 64 and 65, under each lane's control
at y = 344 um.

4 Spares and New Nets
=====================

The spare ledger (``eco/spare_ledger.tsv``) lists the 21 cells with their
uses, and the ECO stage's copy must equal it (``make check-ledger``). The
new nets and the cells that drive them are listed below, with their routed
lengths. The select nets and gates of lanes 0, 1 and 2 sit under each
lane's control, and the detect's nets within about 350 um of the register.

====================================  ========================  ============  ====
Net                                   Driver                    Length        Pins
====================================  ========================  ============  ====
``eco2_register_nor_0`` .. ``_7``     ``nor2_2``, ``a21oi_1``   5 to 317 um   2
``eco2_register_nand_0`` .. ``_3``    ``nand2_2``               14 to 29 um   2, 3
``eco2_register_or_0``, ``_1``        ``mux2_1`` (c72, c24)     189, 346 um   3, 2
``eco2_register_zero``                ``a21oi_1`` (c71)         608 um        4
``eco2_lane0_zero``                   ``buf_4`` (c71)           777 um        2
``eco2_lane1_zero``                   ``buf_4`` (c72)           1,732 um      2
``eco2_lane2_zero``                   ``buf_4`` (c24)           2,353 um      2
``eco2_lane0_select``                 ``mux2_1`` (c58)          150 um        5
``eco2_lane1_select``                 ``mux2_1`` (c64)          143 um        3
``eco2_lane2_select``                 ``mux2_1`` (c65)          177 um        3
====================================  ========================  ============  ====

The three flag nets over 0.7 mm each have a ``buf_4`` of their own, and
none needed a repeater: sign-off's electrical check finds no slew,
capacitance or fanout miss. Two tie nets, ``spare_c24_tie_2`` and
``spare_c72_tie_2``, lost every load and keep their tie cell alone.

5 Routing
=========

The ECO's first build held every other net as special wiring in the
routing session but not the trunks' double spacing, and the rule check
found 117 trunk segments within one spacing of the rerouted threshold nets:

.. code-block:: text

   trunk_spacing         117  FAIL   clock trunk segments closer than twice the minimum spacing
   clknet_1_0__f_clk (clk level 2) Metal5 (78.815 637.460) (142.095 637.660) is 0.220 um from
   wire _0334_ (111.740 637.880) (127.300 638.080), limit 0.420 um

Each held trunk shape on Metal4 and Metal5 now gets a copy grown by one
spacing in the routing session, from which the router keeps its own
spacing, and the rule check passes with all five rules at 0. The copies
touch held wiring and the reserved-track blockages, so the session's own
report holds 517 markers between held shapes, which the session ignores;
it counts 0 markers and 0 antenna violations on the changed nets, and the
finished layout has 0 router markers and 0 antenna violations.

``scripts/check_held_wiring.py`` compares the final DEF with release
2.0's. All 241,840 components, 363 pins, both supply nets and 86,032 held
nets are equal entry for entry, and 52 nets differ, each of them listed by
the stage. On a copy with one point of ``out_data[118]``'s Metal2 wire
moved by 0.48 um the check failed on that net, as it must.

6 Frozen Figures
================

The first layout sign-off run of ``coadd_eco2`` listed Metal1 to Metal5 and
Via1 to Via4 under the frozen table's ``layers``, which names the layers
that must stay unchanged, and failed on all nine with 39 to 52 changes
each. The table now freezes Cont, TopVia1, TopMetal1, TopVia2 and TopMetal2.
The ports, pins, pin order, outline, placement, base layers and clock tree
items passed on that first run as on the closure run. The figures against
the goals are listed below.

==================  =====  ======
Figure              Goal   Result
==================  =====  ======
Cells added         0      0
Cells removed       0      0
Cells resized       0      0
Cells moved         0      0
Nets rerouted       52     52
==================  =====  ======

7 Changed Masks
===============

``scripts/compare_gds.py`` compared the GDS of releases 2.0 and 2.1 layer
by layer (``make check-masks``). Nine masks changed, all of them allowed,
and all 241,840 cell instances are equal in cell and place. The new routes
use one via cell that release 2.0 does not (``VIA_Via2_XX``); 554 via
instances of release 2.0 are gone and 1,322 are new.

The shape counts are flat, and the removed and added shapes are those of
the top cell and its via instances.

=============  ==========  ==========  =======  =====
Layer          Release     Release     Removed  Added
               2.0         2.1
=============  ==========  ==========  =======  =====
Metal1 (8/0)   7,342,487   7,342,506   60       79
Via1 (19/0)    2,815,896   2,815,915   60       79
Metal2 (10/0)  3,785,956   3,786,163   474      681
Via2 (29/0)    1,494,083   1,494,234   148      299
Metal3 (30/0)  1,713,751   1,714,021   628      898
Via3 (49/0)    778,219     778,328     126      235
Metal4 (50/0)  341,874     342,832     585      1,543
Via4 (66/0)    254,096     254,585     220      709
Metal5 (67/0)  116,793     117,582     347      1,136
=============  ==========  ==========  =======  =====

Every other layer, Activ, GatPoly, Cont, the implants and wells, TopVia1,
TopMetal1 and the pin and text layers, is unchanged. The comparison passed
release 2.0 against itself, and failed on test GDS files with one Activ or
TopMetal1 shape added and on one with a standard cell moved by 0.48 um.

8 Paths Through the Change
==========================

``make worst-paths`` at ``coadd_eco2`` reports the ten worst endpoints of
paths through the 21 spare cells in use, with sign-off's parasitics
(``build/coadd_eco2/eco/worst_new_*.rpt``). Setup at the slow corner binds
on lane 2's descriptor counts, from the threshold register through the
detect and the 2.35 mm flag net:

.. code-block:: text

   func mode, slow corner, setup
    slack ns  startpoint                                       endpoint
      0.7233  u_regs.cfg_spike_threshold[9]$_DFFE_PN1P_/Q      g_lane[2].u_lane.u_ctrl.d_mean_count[6]$_DFFE_PN0P_/D
      0.7286  u_regs.cfg_spike_threshold[9]$_DFFE_PN1P_/Q      g_lane[2].u_lane.u_ctrl.d_mean_count[3]$_DFFE_PN0P_/D
      0.7300  u_regs.cfg_spike_threshold[9]$_DFFE_PN1P_/Q      g_lane[2].u_lane.u_ctrl.d_mean_count[5]$_DFFE_PN0P_/D
      0.7406  u_regs.cfg_spike_threshold[9]$_DFFE_PN1P_/Q      g_lane[2].u_lane.u_ctrl.d_mean_count[7]$_DFFE_PN0P_/D
      0.7408  u_regs.cfg_spike_threshold[9]$_DFFE_PN1P_/Q      g_lane[2].u_lane.u_ctrl.d_mean_count[1]$_DFFE_PN0P_/D
      0.7467  u_regs.cfg_spike_threshold[9]$_DFFE_PN1P_/Q      g_lane[2].u_lane.u_ctrl.d_mean_count[0]$_DFFE_PN0P_/D
      0.7530  u_regs.cfg_spike_threshold[9]$_DFFE_PN1P_/Q      g_lane[2].u_lane.u_ctrl.d_mean_count[4]$_DFFE_PN0P_/D
      0.8462  u_regs.cfg_spike_threshold[9]$_DFFE_PN1P_/Q      g_lane[1].u_lane.u_ctrl.d_mean_count[1]$_DFFE_PN0P_/D
      0.8502  u_regs.cfg_spike_threshold[9]$_DFFE_PN1P_/Q      g_lane[1].u_lane.u_ctrl.d_mean_count[5]$_DFFE_PN0P_/D
      0.8629  u_regs.cfg_spike_threshold[9]$_DFFE_PN1P_/Q      g_lane[1].u_lane.u_ctrl.d_mean_count[3]$_DFFE_PN0P_/D

Hold at the fast corner binds on the lanes' own count paths, which now pass
the select gate:

.. code-block:: text

   func mode, fast corner, hold
    slack ns  startpoint                                       endpoint
      0.5600  g_lane[2].u_lane.u_ctrl.bin_added[3]$_DFFE_PN0P_/Q g_lane[2].u_lane.u_ctrl.d_mean_count[2]$_DFFE_PN0P_/D
      0.6033  g_lane[1].u_lane.u_ctrl.bin_added[3]$_DFFE_PN0P_/Q g_lane[1].u_lane.u_ctrl.d_mean_count[4]$_DFFE_PN0P_/D
      0.6060  g_lane[1].u_lane.u_ctrl.bin_added[3]$_DFFE_PN0P_/Q g_lane[1].u_lane.u_ctrl.d_mean_count[0]$_DFFE_PN0P_/D
      0.6114  g_lane[1].u_lane.u_ctrl.bin_added[3]$_DFFE_PN0P_/Q g_lane[1].u_lane.u_ctrl.d_mean_count[2]$_DFFE_PN0P_/D
      0.6130  g_lane[1].u_lane.u_ctrl.bin_added[3]$_DFFE_PN0P_/Q g_lane[1].u_lane.u_ctrl.d_mean_count[6]$_DFFE_PN0P_/D
      0.6416  g_lane[0].u_lane.u_ctrl.bin_added[3]$_DFFE_PN0P_/Q g_lane[0].u_lane.u_ctrl.d_mean_count[3]$_DFFE_PN0P_/D
      0.6427  g_lane[1].u_lane.u_ctrl.bin_added[3]$_DFFE_PN0P_/Q g_lane[1].u_lane.u_ctrl.d_mean_count[7]$_DFFE_PN0P_/D
      0.6458  g_lane[0].u_lane.u_ctrl.bin_added[3]$_DFFE_PN0P_/Q g_lane[0].u_lane.u_ctrl.d_mean_count[2]$_DFFE_PN0P_/D
      0.6460  g_lane[1].u_lane.u_ctrl.bin_added[3]$_DFFE_PN0P_/Q g_lane[1].u_lane.u_ctrl.d_mean_count[3]$_DFFE_PN0P_/D
      0.6463  g_lane[0].u_lane.u_ctrl.bin_added[3]$_DFFE_PN0P_/Q g_lane[0].u_lane.u_ctrl.d_mean_count[1]$_DFFE_PN0P_/D

In shift mode the same paths have 33.03 ns of setup slack and 0.560 ns of
hold slack. The report script times with the project's own setup of
libraries and constraints, not sign-off's timer, and its slow setup figure
lies 0.026 ns under sign-off's +0.750 ns.

9 Release 2.0 and 2.1
=====================

The figures of both levels from the closure run (section 10) are listed
below. Slack is sign-off's, with its own extraction, 5% OCV and the
specification's uncertainty; the clock and SRAM figures are
``scripts/measure_clocks.tcl``'s.

==================================  ===================  ===================
Figure                              Release 2.0          Release 2.1
==================================  ===================  ===================
Setup, slow, func                   +0.830 ns            +0.750 ns
Setup, fast, func                   +2.291 ns            +2.290 ns
Setup, slow, shift                  +2.558 ns            +2.554 ns
Setup, fast, shift                  +5.849 ns            +5.843 ns
Hold, fast, func and shift          +0.083 ns            +0.083 ns
Hold, slow, func and shift          +0.255 ns            +0.255 ns
``clk`` skew, slow and fast         0.704, 0.460 ns      0.704, 0.460 ns
``clk`` mean insertion, slow, fast  2.035, 0.950 ns      2.035, 0.950 ns
``aclk`` mean insertion, slow       0.615 ns             0.615 ns
Port skew                           0.280 ns             0.279 ns
SRAM clock advance, slow            0.620 to 1.045 ns    0.621 to 1.045 ns
SRAM input hold, slow and fast      +0.269, +0.086 ns    +0.269, +0.086 ns
Power on the workload               99.78 mW             99.79 mW
Wire length                         5.9070 m             5.9166 m
Utilization, routed                 62.80%               62.80%
Static IR drop                      0.07%                0.07%
DRC, LVS, router markers            0, clean, 0          0, clean, 0
Synthesized cells                   71,234               71,416
Placed cells (no fill)              86,093               86,093
==================================  ===================  ===================

Setup at slow in functional mode is 0.080 ns worse: the path from the
threshold register through the detect and the 2.35 mm flag net into lane
2's descriptor counts (section 8) is now the block's worst, where release
2.0's was an accumulator read. Wire length grows by the 9.6 mm of section
3, and power by 0.01 mW, the flag nets' switching. The other figures are
equal to within a picosecond, since no cell and no other net changed. The
synthesized cell count is that of the patched RTL's synthesis, against
which the ECO netlist is proved; the layout holds release 2.0's cells.

10 Runs
=======

The runs that decided the change are listed below, failed ones too.

==========================  ==========================================================
Run                         Result
==========================  ==========================================================
Both forms, first build     Register form 21 spares, 52 nets, setup +0.678 ns in the
                            flow's extraction; lane form 48 spares, 110 nets,
                            +0.825 ns (section 3). The register form was set
First layout sign-off       Checks of the stage's first build on the working build,
                            all but the bench group: 24 checks passed, among them
                            drc (66 minutes), lvs, ir, slack (+0.781 ns) and
                            electrical; frozen failed on the nine changed layers
                            (section 6), and the rule check failed on 117 trunk
                            segments (section 5)
Bench on the patched RTL    design, bench, coverage and mutants: 99.8% of lines and
                            99.3% of branches, 27 of 30 and 17 of 20 mutants by the
                            design file's bench alone (36 minutes)
Fault, first and second     The fault's key named the run without its ``run/``
                            prefix, so the first try failed although the run failed
                            with 503 errors; with the key mended it passed
CI in a clean clone         ``.ci/run`` with an empty HOME on commit 87ebcfd, beside
                            the closure run and at low priority: ``20 passed, 0
                            failed`` in 45 minutes; alone on commit 4e59d84, with
                            an empty build folder: ``20 passed, 0 failed`` in 27
                            minutes, the ECO level's bench step 736 s of it
Closure run of change 2     ``make signoff SIGNOFF_FLAGS=--record`` from a clean
                            checkout of commit 87ebcfd with an empty build folder,
                            80 minutes: ``SIGNOFF PASS coadd: 29 passed`` and
                            ``SIGNOFF PASS coadd_eco2: 31 passed``, and the rule
                            check, clock figures, four-state runs, scan shift,
                            floorplan check, ledger, held wiring and mask checks
                            passed at both levels. Its release and ECO DEFs equal
                            those of the working build, byte for byte
Release run                 On commit 49f724b (the closure run's figures recorded),
                            in the closure run's build folder: ``signoff run
                            signoff/coadd_eco2.toml --release`` gave ``SIGNOFF PASS
                            coadd_eco2: 32 passed`` in 28 minutes; the main bench
                            alone catches 27 of 30 and 17 of 20 mutants and covers
                            99.8% of lines and 99.3% of branches
==========================  ==========================================================

The closure run's own checks at ``coadd_eco2`` printed:

.. code-block:: text

   SIGNOFF PASS coadd_eco2: 31 passed; not applicable: rebuilt, levels, record
   rules: PASS
   xstate: netlist: PASS, 11 control outputs known in all 561 samples after reset
   xstate: netlist: 21 spare gates in use (eco/spare_ledger.tsv) in the run as the change's logic
   scan: PASS, 16 chains shifted 777 edges
   scan: 21 spare gates in use (eco/spare_ledger.tsv), no flop among them, so the chains are the release's
   floorplan check passed
   ledger: the committed spare ledger equals the stage's
   held wiring check passed
   compare_gds: PASS

The spare check on the ECO layout passed with the ledger's 21 cells; the
clusters left whole keep the 150 um bound only as placed, and measured from
whole clusters alone the farthest row site is 330.9 um away, at (187.5,
667.3) um beside the register block. The views of release 2.1 were built
with ``make views LEVEL=coadd_eco2`` and each view's check passed; against
release 2.0's views, built the same way, the pin order file is equal and
the abstract is equal line for line, antenna figures included
(``make check-views-eco2``).

.. image:: change2.png
   :width: 600
   :alt: ECO layout with the spares and nets of change 2 in red

The picture, drawn by ``flow/picture_eco2.tcl`` from the ECO's final DEF at
3 um per pixel (``make picture-eco2``), shows the new nets and spares of
the change in red: the detect beside the register block at the west edge,
and the three flag nets to the lanes' controls under their stacks.

11 Not Checked
==============

The following were not run, not measured or not shown.

* The sign-off mutant draw put no mutant into the three new RTL lines. The
  hand-made mutants of section 1 and the fault stand in for it.
* ``spike_race`` needs ``aclk`` at exactly twice the core period, uses one
  ``aclk`` phase a seed, and races only a bin's second pixel with
  ``SPIKE_MIN_PIXELS`` at 1. A nonzero threshold with the test off looks at
  the ports like the test off; only the run's rule that both writes switch
  at the same delay exposes that mix.
* At a threshold of 1 the spike edge case no longer sees a full-scale mean
  that is off by one, which a threshold of 0 did. A rounding mutant of the
  mean was still caught.
* The base digest reads the DEF, not the GDS; the GDS comparison covers the
  GDS. The held wiring check compares DEF entries and names no layer.
* The spare check accepts a used cell with tied inputs once one input is on
  a signal net, so it would not see a forgotten tie on such a cell.
* The routing session's own report holds 517 markers between the grown
  trunk copies and held wiring, which the session does not judge; the
  finished layout's router check, the rule check and sign-off's routing
  and drc checks do.
* Two tie nets, ``spare_c24_tie_2`` and ``spare_c72_tie_2``, lost every
  load, so their tie cells drive nothing. Sign-off's structure check passed
  with them.
* The G1 review case of a lane that samples a staged copy does not arise
  in this layout (the ECO stage asserts it), so its own detect was not
  built.
