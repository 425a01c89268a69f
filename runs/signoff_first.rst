.. ============================================================================
.. signoff_first.rst : first whole sign-off runs of coadd
.. ============================================================================

=============
Sign-off Runs
=============

The sign-off command was run whole on the routed, streamed layout of the
frozen RTL, in both modes (``func`` and ``shift``) at the slow, typical and
fast corners. The first run found one miss, the flow was mended, and the
layout was rebuilt and run again. The project's own checks were run on the
second layout with ``make own-checks``.

1 First run
===========

A partial run on the first layout (logic, timing, layout and decks) had
found 118 ports without a buffer, four pins over the slew limit and one over
the capacitance limit after routing, and a hold miss of -0.099 ns at the
fast corner in shift mode from ``scan_in[7]``, which the flow had not
repaired because the functional constraints false-path the scan ports. The
flow now buffers every port, repairs slew after global routing and keeps
only the setup side of the scan ports false while it repairs.

The whole run on the rebuilt layout then gave:

::

   FAIL  electrical   13 of 19 items passed, 324 s
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_2_3__f_clk/X 9 (at most 8)
   SIGNOFF FAIL coadd (not signed off): 28 passed; failed: electrical, record

One trunk net of the clock tree drove 9 loads, because an early SRAM clock
buffer had been tapped onto it. The taps now skip nets that already drive
8. The record check failed only because its pending row had to go once
``runs/signoff.csv`` was written.

2 Second run
============

The layout of commit 64189b7 (the fanout fix, same RTL) was rebuilt and run
whole again. It took 51 minutes on 8 cores, most of it in DRC.

::

   FAIL  electrical   17 of 19 items passed, 268 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst g_lane[2].u_lane.u_ingest.wdata_q[25]$_DFFE_PP_/Q 301.6 fF (at most 300)
   PASS  slack        39 of 39 items passed, 279 s
   PASS  drc          3 of 3 items passed, 3023 s
   SIGNOFF FAIL coadd (not signed off): 28 passed; failed: electrical

Every other check passed, in both modes and at every corner: lock, design,
bench, coverage, mutants, gate simulation on both netlists, size,
structure, equivalence, RTL match, crossings, placement, macros, grid,
routing, antennas, power, IR drop, DRC, LVS, corners, parasitics, slack,
clocks, sdc, constrained, exceptions and goals. The main figures are listed
below and are recorded in ``runs/signoff.csv``.

========================================  ==============
Figure                                    Value
========================================  ==============
Setup slack, func, slow                   +0.928 ns
Setup slack, shift, slow                  +1.998 ns
Hold slack, func and shift, fast          +0.025 ns
Clock skew (sign-off)                     0.406 ns
Port skew                                 0.140 ns
Clock slew at typical                     54 ps
Static IR drop                            0.108%
Power on the workload                     95.87 mW
Placed cells, cell area                   83,835, 1.3623 mm2
Utilization                               65.63%
Wire, vias                                4.99 m, 657,101
DRC markers, router markers               0, 0
========================================  ==============

The one miss is a flop output that drives 301.6 fF at the slow corner,
where sign-off extracts 1.12 times the nominal capacitance that the flow
estimates. Two mends followed:

* The flow keeps 15% of the slew and capacitance limits in hand when it
  repairs after global routing. On a layout rebuilt that way, sign-off's
  electrical and slack checks pass in both modes at every corner (a run of
  those two checks alone; DRC and LVS were not run on it).
* The ECO stage (``flow/eco.tcl``), given this run's parasitics, mended the
  pin with two buffers and no router violation, on a copy of the database.

The whole run was not repeated on either, so ``coadd:electrical`` stays in
``signoff/pending``. Hold at the fast corner is +25 ps by sign-off against
+50 ps in the flow's own extraction, which is a thin margin.

3 Own checks
============

The project's own checks on the second layout are listed below.

===========================  =======================================================
Check                        Result
===========================  =======================================================
Rule check                   trunk layers 1,249 shapes and trunk spacing 30 shapes
                             fail; padding 0, reserved tracks 0, TopMetal2 0 pass
Clocks, slow corner          ``clk`` insertion 1.720 to 1.963 ns, skew 0.244 ns;
                             ``aclk`` skew 0.025 ns
Clocks, fast corner          ``clk`` insertion 0.756 to 0.962 ns, skew 0.206 ns
SRAM clock advance           0.53 to 1.08 ns slow, 0.21 to 0.44 ns fast
SRAM input hold              +0.226 ns slow, +0.100 ns fast (3,647 pins)
Utilization                  65.63% (standard cells and SRAMs over the core)
Four-state run               12 control outputs known in all 561 samples
Scan shift                   16 chains, each shifted through its full length
===========================  =======================================================

The clock figures come from the flow's extraction with nominal RC, without
derates, and the SRAM hold with the constraints' derates. The trunk rules
stay open (``signoff/pending``).

4 Mutants left
==============

The bench catches 27 of 30 mutants and 17 of 20 in control logic. The six
survivors are listed below with the reason each is not caught, as read from
the RTL. The first five give no difference at the ports under the Interface
Description; the last could, and needs a directed case that is not written
yet.

=====  ===========================================================================
Draw   Survivor and reason
=====  ===========================================================================
8      The lane 0 pong read enable is also high during writes. Stage B never
       takes read data while ingest writes that buffer.
15     A register access to the reference is launched again for up to four
       cycles. The repeat writes the same word or reads it again, and the
       bridge has left its busy state before the extra completions arrive.
29     A lag sum carry stuck at 1 adds the same constant to every lag. The
       peak search and the fit use differences, so it cancels except on a
       carry of 2, which needs a crafted data set.
92     The reference bus request is stuck at 1 for one stray access a few
       cycles after a core reset, when the reference is undefined anyway.
103    A load enable of the peak fit is stuck at 1; the loads it adds repeat
       the value that the first valid cycle loads.
100    The lane 2 pong enable is always on. It shows only for a pong pass with
       a whole-sample shift of 6 that stalls between its first two steps;
       that case is not in the bench yet.
=====  ===========================================================================
