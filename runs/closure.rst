.. ============================================================================
.. closure.rst : sign-off of coadd on the fixed outline
.. ============================================================================

=============================
Closure on the Fixed Outline
=============================

This record covers the work from the second whole sign-off run
(``runs/signoff_first.rst``) to the closure run. The closure run is
``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
9e283e6 with an empty build folder, on 8 threads. It synthesized, laid out
and streamed the block, ran the whole sign-off command and then the
project's own checks. It took 57 minutes and ended with
**SIGNOFF PASS coadd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record**, and every own check passed.

1 Changes by Class
==================

The changes are listed below in the order of the closure plan, each with
its cause.

Outline
   The floorplan builds the outline fixed at RTL freeze from a row count
   (383 rows, die 2940.84 x 1470.42 um), and the floorplan check holds the
   die, the rows and the routed utilization (61 to 63%) to it. The locked
   goals on die area and aspect pass.

Parasitic correlation
   Sign-off extracts the slow corner at 1.12 times and the fast corner at
   0.88 times the nominal capacitance, and times the cells with the layout
   platform's copy of the kit's Liberty (revision 0.1.3). The flow used
   nominal capacitance and the Liberty under ``libs.ref`` (revision 0.1.4),
   whose tables differ. With both aligned the flow's slack agrees with
   sign-off's (section 2). The ECO stage now repairs with the flow's own
   corner extraction and is in the default path.

Electrical
   The capacitance miss (301.6 fF against 300 fF) went with the corner
   extraction. A run of electrical and slack on the first layout of the
   fixed outline then failed ``port_buffers``: timing repair had put the
   reset synchronizer's first flop straight on ``rst_n``, ahead of the port
   buffer. The port nets are now held from repair.

Hold
   The specification derives the hold margins from the correlation
   (section 7.1): +0.10 ns before routing, and an ECO repair to +0.04 ns of
   anything under +0.02 ns after extraction.

Clock trunk rules
   The routing stage holds trunk nets to Metal4 and Metal5 by a per-net
   layer range and stacked vias on their pins, and keeps their double
   spacing from the grid's via stacks and the SRAMs by temporary
   obstructions (Clock Trunk Layers and Spacing). Both rules pass.

Supply and wells
   The first whole run on the fixed outline failed ``grid`` and ``ir``:
   holding the port nets from repair had also held VDD and VSS, so the fill
   and cells added later were not connected (319,038 pins). It also failed
   DRC on NW.b1 at 1,036 places under the pong SRAMs, where a row's NWell
   stood 1.79 um from the SRAM's. Supply nets are no longer held, rows are
   cut 2.5 um from SRAM edges, and the floorplan check fails a row within
   2.19 um of one.

Mutants
   Four of the six survivors are caught by checkers on the SRAM pins in a
   second bench, and a directed stall case was added; two are equivalent
   (Surviving Mutants).

The runs that decided these changes are listed below by their names in
``runs/runs.csv``. Slack is in ns, setup at slow and hold at fast.

=====================  ===================================  ======  ======  =============================
Run                    What ran                             Setup   Hold    Outcome
=====================  ===================================  ======  ======  =============================
fixed_outline_first    Whole sign-off run on the first      +0.232  +0.114  Failed design (a bench
                       layout of the fixed outline                          binding to SRAM models),
                                                                            grid and ir (unconnected
                                                                            supply pins), DRC (NW.b1,
                                                                            1,036 markers) and record
liberty_aligned        The flow with sign-off's Liberty,    +0.980  +0.025  Sign-off's slack check on
                       its ECO stage's own report                           the same layout: +1.019 and
                                                                            +0.027 ns; utilization
                                                                            61.97% against 62.98%
closure                ``make signoff`` from a clean        +0.901  +0.034  Section 2
                       checkout of commit 9e283e6
=====================  ===================================  ======  ======  =============================

2 Sign-off Result
=================

The figures of the closure run are listed below. They are recorded in
``runs/signoff.csv``.

======================================  ==========================
Figure                                  Closure run
======================================  ==========================
Setup slack, func, slow                 +0.901 ns
Setup slack, shift, slow                +1.896 ns
Hold slack, func and shift, fast        +0.034 ns
Hold slack, func and shift, slow        +0.237 ns
Clock skew, clock latency (sign-off)    0.328 ns, 2.041 ns
Port skew                               0.167 ns
Clock slew at typical                   52.7 ps
Slew, capacitance and fanout misses     0
Static IR drop                          0.074% (0.891 mV)
Power on the workload                   96.5 mW (clock 19.6 mW)
Synthesized cells                       71,692
Placed cells, cell area                 84,528, 1.3684 mm2
Utilization                             62.08%
Die                                     2940.84 x 1470.42 um, 2.000
Wire, vias                              4.98 m, 645,465
DRC markers, router markers             0, 0
LVS                                     clean
Mutants                                 29 of 30, 19 of 20
Coverage, lines and branches            99.8%, 99.3%
======================================  ==========================

The last lines of the run are below.

::

   PASS  ir           2 of 2 items passed, 1194 s
   PASS  mutants      2 of 2 items passed, 1245 s
           note: all: 90.0% by the design's own bench alone, which is what binds at a release
           note: control: 85.0% by the design's own bench alone, which is what binds at a release
   PASS  drc          3 of 3 items passed, 3283 s
           note: density was not checked
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS coadd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The flow's parasitics were compared with sign-off's on the closure layout
by ``make correlation`` (``scripts/correlate.tcl``). The flow's extraction
engine differs from the reference extractor that sign-off runs, and the
flow reads up to 2.7% more capacitance on the largest nets. Path slacks in
the table are the flow timer's, with the flow's parasitics and with
sign-off's. Sign-off's own worst slacks are +0.901 ns setup at slow and
+0.034 ns hold at fast.

::

   net                                     corner   flow fF    s-o fF   ratio
   clknet_0_clk                            slow     135.65    132.14  1.0265
   clknet_0_aclk                           slow     159.01    157.98  1.0065
   net1210                                 slow     503.11    493.10  1.0203
   scan_enable_0_408_net                   slow     501.87    497.12  1.0096
   clknet_3_0__f_clk                       slow     495.54    488.33  1.0148
   reset_tree_752_3_0_net                  slow     488.63    485.12  1.0072
   g_lane[2].u_lane._0694_                 slow     471.38    466.85  1.0097
   net1207                                 slow     467.26    455.19  1.0265
   reset_tree_752_3_1_net                  slow     446.42    440.73  1.0129
   reset_tree_752_2_3_net                  slow     437.98    434.51  1.0080
   reset_tree_752_0_181_net                slow     397.33    393.89  1.0087
   reset_tree_752_0_911_net                slow     393.23    391.46  1.0045
   (fast: the same ratios within 0.002)

   check  corner endpoint                                         flow ns  s-o ns
   setup  slow   u_merge.out_data[31]$_DFFE_PN0P_/D                0.7759  0.8196
   hold   fast   g_lane[1]...window_q[0][11]$_DFF_P_/SCD           0.0343  0.0340
   hold   slow   g_lane[1]...u_pong...u_macro/A_DIN[5]             0.2481  0.2370
   setup  fast   u_merge.out_data[9]$_DFFE_PN0P_/D                 2.2611  2.2720

   capacitance slow  g_lane[1]...u_ping...u_macro/A_DOUT[4]  limit 60.00  flow 46.86  s-o 46.90

The worst setup path starts at ``out_ready``. With both corners in one
session the flow's timer takes one reference register for the port budget
at both corners, and reads that path at +0.776 ns; sign-off, one corner a
session, reads +0.901 ns. The flow is the pessimistic one there.

3 Own Checks
============

The project's own checks ran after the sign-off command in the same
``make signoff``, on the same layout.

==================================  ==============================================
Check                               Result
==================================  ==============================================
``scripts/check_rules.tcl``         Pass, all five rules at 0 (excerpt below)
``scripts/measure_clocks.tcl``      ``clk`` skew 0.335 ns at slow and 0.223 ns at
                                    fast; SRAM clock advance 0.62 to 1.08 ns at
                                    slow and 0.22 to 0.51 ns at fast; SRAM input
                                    hold +0.248 ns at slow and +0.099 ns at fast,
                                    worst of 3,647 pins
``tests/xstate_tb.sv``              Pass, 12 control outputs known in all 561
                                    samples after reset
``tests/scan_shift_tb.sv``          Pass, 16 chains shifted on the final netlist
``scripts/check_floorplan.tcl``     Pass (in the build of the same layout from the
                                    same commit): die and 383 rows, 62.08%, no row
                                    near an SRAM edge
``make correlation``                Section 2
==================================  ==============================================

The rule check's report (``make rules`` on the final layout):

::

   trunk wire         179463.220 um, 170815.465 um on Metal4 and Metal5
   trunk_layers            0  pass   clock trunk wire outside pin access off Metal4 and Metal5
   trunk_spacing           0  pass   clock trunk segments closer than twice the minimum spacing
   padding                 0  pass   cells with five or more signal pins without a free site each side
   reserved_tracks         0  pass   block shapes on reserved Metal5 tracks
   chip_layer              0  pass   block shapes on TopMetal2
   rules: PASS

4 Worst Paths
=============

The ten worst endpoints of the functional mode are listed below, setup at
the slow corner and hold at the fast corner, with the closure run's
parasitics (``scripts/worst_paths.tcl``, whose make target came in the
commit after 9e283e6, run on a build of the same commit whose DEF equals
the closure run's byte for byte). Sign-off's own worst
slacks are the same to 0.3 ps. Shift mode has setup +1.896 ns at slow and
the same hold paths at fast.

::

   Setup, slow corner, func
    slack ns  startpoint                                       endpoint
      0.9017  out_ready                                        u_merge.out_data[31]$_DFFE_PN0P_/D
      0.9167  out_ready                                        u_merge.out_data[22]$_DFFE_PN0P_/D
      0.9281  out_ready                                        u_merge.out_data[19]$_DFFE_PN0P_/D
      0.9323  out_ready                                        u_merge.out_data[71]$_DFFE_PN0P_/D
      0.9431  out_ready                                        u_merge.out_data[9]$_DFFE_PN0P_/D
      0.9499  out_ready                                        u_merge.out_data[25]$_DFFE_PN0P_/D
      0.9584  out_ready                                        u_merge.out_data[30]$_DFFE_PN0P_/D
      0.9611  out_ready                                        u_merge.out_data[7]$_DFFE_PN0P_/D
      0.9664  out_ready                                        u_merge.out_data[103]$_DFFE_PN0P_/D
      0.9668  out_ready                                        u_merge.out_data[53]$_DFFE_PN0P_/D

   Hold, fast corner, func (l0.corr and l1.corr stand for g_lane[0|1].u_lane.u_correlator)
    slack ns  startpoint                                       endpoint
      0.0340  l1.corr.g_lag[0].u_lag.carry_q[25]$_DFF_P_/Q l1.corr.window_q[0][11]$_DFF_P_/SCD
      0.0575  l0.corr.g_lag[2].u_lag.carry_q[4]$_DFF_P_/Q l0.corr.window_q[1][10]$_DFF_P_/SCD
      0.0608  l0.corr.g_lag[2].u_lag.sum_q[9]$_DFF_P_/Q l0.corr.window_q[1][7]$_DFF_P_/SCD
      0.0655  l0.corr.g_lag[2].u_lag.sum_q[6]$_DFF_P_/Q l0.corr.window_q[1][4]$_DFF_P_/SCD
      0.0670  l0.corr.g_lag[2].u_lag.carry_q[15]$_DFF_P_/Q l0.corr.window_q[2][8]$_DFF_P_/SCD
      0.0674  u_dispatch.pin_data_q[59]$_DFF_P_/Q              u_dispatch.beat_data[59]$_DFF_P_/D
      0.0694  l0.corr.g_lag[2].u_lag.carry_q[19]$_DFF_P_/Q l0.corr.window_q[2][10]$_DFF_P_/SCD
      0.0705  l0.corr.g_lag[2].u_lag.sum_q[23]$_DFF_P_/Q l0.corr.window_q[2][11]$_DFF_P_/SCD
      0.0714  g_lane[0].u_lane.u_interp.word[15]$_DFF_P_/Q     g_lane[0].u_lane.data_q[29]$_DFFE_PP_/SCD
      0.0724  g_lane[0].u_lane.u_accum.old[21]$_DFF_P_/Q       g_lane[0].u_lane.u_interp.y[2]$_DFF_P_/SCD

5 Release Run
=============

``signoff run signoff/coadd.toml --release`` ran on the closure run's
build in the same checkout, moved to commit 53f566f, which adds the run's
figures to ``runs/signoff.csv`` and changes no design file or script. It
took 21 minutes; at a release the kit's extra DRC rules are not run for a
block of over 10,000 cells, and the mutants and coverage bars bind on the
main bench alone.

::

   PASS  mutants      2 of 2 items passed, 1259 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS coadd: 30 passed; not applicable: frozen, rebuilt, levels, faults

6 Pictures
==========

``runs/layout.png`` is the routed closure layout, drawn by
``flow/picture.tcl`` from its final DEF at 4 um per pixel.
``runs/placement_units.png`` is its placement coloured by unit
(``make picture-units``): lane 0 green, lane 1 yellow, lane 2 cyan and the
shared logic magenta, with each lane's SRAMs in its colour and the
reference SRAM in magenta. Each lane's logic gathers south of its stack,
but parts of lane 0 sit in the south centre between lane 1's clusters, and
lane 1 spreads into the channels beside its stack. The shared magenta dots
across the lanes are the reset, scan-enable and repair buffers.

.. image:: placement_units.png
   :width: 600
   :alt: Placement of coadd coloured by unit

7 Not Checked
=============

* The density of the block's layers is below the kit's minimums on Metal2
  to Metal5 and TopMetal1 (Integration Notes); sign-off's DRC does not
  check density, and the block has no metal fill.
* The flow's timer reads port paths pessimistically with both corners
  loaded (section 2); no setup repair chased it in the closure run.
* The hand-off views were built on the same layout with ``make views``,
  but no chip flow has read them.
* The Liberty of revision 0.1.3 that sign-off times with is older than the
  kit's own (0.1.4); the block is closed against sign-off's.
