.. ============================================================================
.. eco1.rst : change 1 as an ECO on release 1.0's final database
.. ============================================================================

==============================================
Change 1: Spike Test Start, ECO on Release 1.0
==============================================

Change 1 adds the register ``SPIKE_MIN_PIXELS`` and starts the spike test
at the pixel that it names (Specification, section 11). It was made as an
ECO on release 1.0's final database: ``make LEVEL=coadd_eco1 final``
checks the digest of the release database that the release's stages
rebuilt, synthesizes the patched RTL with the release's script, and runs
the ECO stage (``flow/eco1_netlist.tcl``, then ``flow/eco1.tcl``). The
stage's log is ``build/coadd_eco1/eco/eco1.rpt``; its figures below are
from the run in the closure run of change 1 (section 6), whose final DEF is
byte for byte that of every other run of the stage.

1 The Change
============

The patch ``eco/change1.patch`` changes six RTL files. The registers whose
next state it alters were found twice: from the RTL diff, as the list in
``flow/eco1_settings.tcl``, and by sign-off's equivalence check of the
release's final netlist against the synthesis of the patched RTL, which
named exactly the same 74 registers and the 4 that have no partner.

==========================================  =====  ======================================
Registers                                   Count  Why the next state changes
==========================================  =====  ======================================
``u_regs.cfg_spike_min_pixels[3:0]``        4      New register at word 0x013, reset 1
``u_regs.local_rdata_q[3:0]``               4      Word 0x013 reads the new register
``g_lane[k].u_lane.u_ctrl.d_mean_count``    24     The descriptor's count is loaded
                                                   through the compare with the setting
``u_axi`` slave registers                   46     State, request, ready, valid,
                                                   response and read data read
                                                   ``is_core()``, which gains word 19
==========================================  =====  ======================================

2 Estimate and Goals
====================

Before the ECO ran, the fan-in cones of these registers were counted in
both syntheses, back to registers and ports: 480 cells in the patched
netlist and 408 in the release's. The goals of ``coadd_eco1`` on the frozen
figures were set from those counts before any layout result was seen: at
most 550 cells added (the whole patched cone, four flops and some 60
repair buffers), at most 410 removed (the whole release cone), none resized
or moved (release cells are held from repair), and at most 5,000 nets
rerouted (about 1,000 nets on the new cells' pins, and the router's rip-up
of neighbours).

The stage's own estimate, printed before it placed anything, was lower,
since it reuses a cone cell that repeats a release cell on the same inputs:

.. code-block:: text

   eco1: estimate: 362 cells to add as copies and 4 new flops, 61 cone cells
   reused from 59 start cells, 57 buffer nets passed through, 253 cells going
   dead, 74 data pins rewired, 0 unchanged

3 What the Stage Did
====================

The ECO stage paired the 74 registers with the database's through the two
register records, copied 362 cone cells, reused 61, rewired 74 data pins
and swept 253 cells that were left without a load. It placed the new cells
in free sites with every release cell locked and one site of padding on
cells with five or more signal pins. The four new flops, scan twins of the
synthesized cells, joined the nearest ``clk`` leaves with a load to spare
(3 to 6 sinks afterwards), the reset and scan-enable trees, and scan chains
6 (two flops), 7 and 8, each ahead of the nearest flop, so that no chain
end changed.

Repair ran three rounds on the new cells and nets only.

=====  ======================  ==============================================
Round  Before repair           Repair
=====  ======================  ==============================================
1      Setup -2.614 ns at      17 buffers on new nets (fanout 11 misses) and
       slow on                 setup repair
       ``local_rdata_q[2]``
2      Hold -0.010 ns at       2 delay cells on release scan nets, which the
       fast on ``taps[118]``   stage freed for the failing endpoints only
       (scan data)
3      Setup +0.170 ns,        None
       hold +0.023 ns
=====  ======================  ==============================================

Each round routed incrementally with 0 router violations and 0 antenna
nets. The wiring of 877 release nets changed, 537 of them nets that the
edit did not touch, and 17 of the changed nets are clock trunk nets. One trunk net was pushed off the trunk rule in round
1 and put back by the release's trunk repair, so the rule check passes.

The figures of the stage are listed below.

============================================  ========
Figure                                        Value
============================================  ========
Cells added (cone, new flops, repair)         385 (362, 4, 19)
Cells removed (swept)                         253
Release cells resized or moved                0
New clock sinks                               4
Nets touched by the edit (of them new)        725 (385)
Release nets with changed wire                877
Fill cells before and after                   157,853 and 157,771
Run time, 8 threads                           68 s
============================================  ========

4 Sign-off
==========

The figures of release 1.0 and of the ECO layout are listed below, from
the whole sign-off runs of both levels in the closure run of change 1
(section 6). Slack is sign-off's, with its own extraction, 5% OCV and the
specification's uncertainty.

==================================  ===============  ================
Figure                              Release 1.0      Change 1 (ECO)
==================================  ===============  ================
Setup, slow, func                   +0.901 ns        +0.285 ns
Setup, fast, func                   +2.334 ns        +2.333 ns
Setup, slow, shift                  +1.896 ns        +0.285 ns
Hold, fast, func and shift          +0.034 ns        +0.020 ns
Hold, slow, func and shift          +0.237 ns        +0.235 ns
Clock skew, port skew (slow)        0.328, 0.167 ns  0.328, 0.170 ns
Synthesized cells                   71,692           71,234
Placed cells (no fill)              84,528           84,660
Routed utilization                  62.08%           62.11%
Wire length                         4.979 m          5.037 m
Power on the workload               96.52 mW         96.56 mW
Static IR drop                      0.074%           0.074%
DRC, LVS, router markers            0, clean, 0      0, clean, 0
Frozen: added, removed              (none)           385, 253
Frozen: resized, moved              (none)           0, 0
Frozen: nets rerouted               (none)           1,568
==================================  ===============  ================

The new worst setup path is the read of the new register through the
register block's read multiplexer. Its start is the bridge's address
holding register, whose path into the core is bounded by a maximum delay
of one core period (Specification, section 7). The ten worst setup paths
through the ECO's cells at the slow corner, and the ten worst hold paths at
the fast corner, with sign-off's parasitics (``make worst-paths
LEVEL=coadd_eco1``):

.. code-block:: text

   func mode, slow corner, setup
    slack ns  startpoint                              endpoint
      0.2849  u_axi.hold_addr_q[11]                   u_regs.local_rdata_q[0]
      0.3555  u_axi.hold_addr_q[11]                   u_regs.local_rdata_q[1]
      0.4566  u_axi.hold_addr_q[10]                   u_regs.local_rdata_q[2]
      0.5032  u_axi.hold_addr_q[11]                   u_regs.cfg_spike_min_pixels[0]
      0.6845  u_axi.hold_addr_q[11]                   u_regs.local_rdata_q[3]
      0.9225  u_axi.hold_addr_q[11]                   u_regs.cfg_spike_min_pixels[3]
      0.9701  u_axi.hold_addr_q[11]                   u_regs.cfg_spike_min_pixels[1]
      1.0676  u_axi.hold_addr_q[11]                   u_regs.cfg_spike_min_pixels[2]
      1.1840  g_lane[2].u_lane.dir_q                  g_lane[2].u_lane.u_ctrl.d_mean_count[1]
      1.1876  g_lane[2].u_lane.dir_q                  g_lane[2].u_lane.u_ctrl.d_mean_count[6]

   func mode, fast corner, hold
    slack ns  startpoint                              endpoint
      0.1148  g_lane[0].u_lane.u_interp.word[35]      g_lane[0].u_lane.u_interp.taps[118]/SCD
      0.1300  g_lane[0].u_lane.u_interp.word[36]      g_lane[0].u_lane.u_interp.taps[121]/SCD
      0.2238  axi_arvalid                             u_axi.axi_arready
      0.2415  u_axi.axi_bresp[0]                      u_axi.axi_bresp[0]
      0.2649  axi_wvalid                              u_axi.write_q
      0.2741  g_lane[0].u_lane.u_ctrl.d_mean_count[3] g_lane[0].u_lane.u_ctrl.d_mean_count[3]
      0.2752  axi_wvalid                              u_axi.axi_wready
      0.2752  axi_wvalid                              u_axi.axi_awready
      0.2773  g_lane[0].u_lane.u_ctrl.d_mean_count[7] g_lane[0].u_lane.u_ctrl.d_mean_count[7]
      0.2792  u_axi.state_q[0]                        u_axi.axi_rdata[16]/SCD

The worst hold of the whole block is on release cells: the scan data pin
of ``taps[123]`` at +0.020 ns, and ``window_q[0][11]`` at +0.023 ns, which
was the release's worst at +0.034 ns. Their nets were not edited; the
router moved wires beside them. The two delay cells that round 2 added sit
on ``taps[118]`` and ``taps[121]``, whose hold the ECO's wiring had taken
to -0.010 ns in the flow's extraction.

5 Own Checks and Views
======================

The project's own checks ran on the ECO layout after its sign-off run.

==================================  ==============================================
Check                               Result on the ECO layout
==================================  ==============================================
Rule check                          All five rules at 0
Clock figures, slow and fast        ``clk`` skew 0.334 ns at slow, SRAM clock pins
                                    0.87 to 1.09 ns early at slow
Four-state run (patched RTL)        12 control outputs known in all 561 samples
Scan shift, ECO netlist             16 chains shifted 778 edges (chain 6 is two
                                    flops longer, chains 7 and 8 one)
Floorplan check                     Passed, 62.11%
Equivalence, ECO netlist and        Equivalent (CI step ``coadd_eco1:equiv``);
patched RTL                         the release netlist is not, as it must not be
==================================  ==============================================

The hand-off views of release 1.1 were built by ``make views
LEVEL=coadd_eco1`` from the ECO's final database, and each view's check
passed: the abstract read back, the Liberty of each corner against the port
budgets, the pin order against the layout, the stand-alone SDC of each
mode, and the layer density. Against release 1.0's views, built the same
way, the pin order is equal and the abstract differs only in the antenna
figures of the pin ``aclk``, whose trunk net the router moved.

.. image:: eco1_changes.png
   :width: 600
   :alt: ECO layout with the cells of change 1 in red

The picture, drawn by ``flow/picture_eco1.tcl`` from the ECO's final DEF
at 4 um per pixel (``make picture-eco1``), shows the cells of the change in
red: the bridge and register block by the west edge, and each lane's
control below its SRAM stack.

6 Runs
======

The runs that decided the change are listed below.

==========================  ==========================================================
Run                         Result
==========================  ==========================================================
Equivalence probe           Sign-off's equivalence check of release 1.0's final
                            netlist against the patched synthesis: the 74 registers
                            of section 1 differ and 4 have no partner (79 s)
First whole runs            Both levels on the working build, in overlapping runs:
                            ``SIGNOFF PASS coadd: 30 passed``; ``coadd_eco1`` passed
                            31 checks and failed ``record`` only, since
                            ``runs/signoff.csv`` had no row for it yet. Every own
                            check passed at both levels
CI in a clean clone         ``bash .ci/run`` with an empty HOME on commit 7f2f8aa:
                            ``17 passed, 0 failed`` in 25 minutes, the ECO level's
                            final stage in 76 s and its equivalence in 24 s
Closure run of change 1     ``make signoff SIGNOFF_FLAGS=--record`` from a clean
                            checkout of commit 342c846 with an empty build folder,
                            70 minutes: ``SIGNOFF PASS coadd: 29 passed`` and
                            ``SIGNOFF PASS coadd_eco1: 31 passed``, and the rule
                            check, clock figures, four-state run, scan shift and
                            floorplan check passed at both levels. Its ECO and
                            release DEFs equal those of the working build
Release runs                On commit 92c3bb9 (the closure run's figures recorded),
                            in the closure run's build folder, side by side:
                            ``signoff run signoff/coadd.toml --release`` gave
                            ``SIGNOFF PASS coadd: 30 passed`` (23 minutes), and
                            ``signoff run signoff/coadd_eco1.toml --release`` gave
                            ``SIGNOFF PASS coadd_eco1: 32 passed`` (24 minutes).
                            The main bench alone catches 27 of 30 and 17 of 20
                            mutants at each level
==========================  ==========================================================

7 Not Checked
=============

The following were not run or not measured.

* The frozen check compares cells, places, clock sinks and pins. Wires are
  counted (``nets_rerouted``, 1,568 nets) but not held: the router moved
  537 release nets that the edit did not touch, and 17 clock trunk nets
  changed wiring. The rule check holds the trunks to their layers and
  spacing.
* The hold margin of the release (+0.034 ns at fast) fell to +0.020 ns on
  release scan paths whose nets the ECO did not edit. The cause was not
  traced beyond the router moving wires beside them.
* The release bench runs unchanged on the patched design as a second
  bench, so at a release it counts for coverage and mutants only through
  the patched bench, which holds the same eleven runs and the new one.
* The mutant draw of ``coadd_eco1`` put no mutant into the new logic. The
  new run was tested against mutants of the new logic made by hand (the
  compare, the write-0 rule, the strobe, the reset value, the read-back,
  the sampling at the start and the address decode), and caught each of
  them; those mutants are not part of the project.
* No chip flow has read release 1.1's views.
