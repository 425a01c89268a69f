.. ============================================================================
.. synth_first.rst : first synthesis of coadd at full size
.. ============================================================================

==========================
First Synthesis (LANES=3)
==========================

The first complete RTL was synthesized at full size, three lanes, against
the functional constraints at the slow corner (1.08 V, 125 C), with the
three SRAM views and the technology LEF for wires. The run took 31 s on 8
threads. The netlist was then proved equal to the RTL, and the constraints
of both modes were checked on it with the early sign-off run. Figures that
rest on the synthesis estimate or on ideal clocks are estimates.

1 Size
======

The netlist holds 72,909 cells, against the 115,000 planned. Of these,
9,494 are flip-flops, 42 are clock gates, 13 are SRAMs and 8,948 are
buffers and inverters. The area is 2.333 mm2, of which the SRAMs take
1.254 mm2 and the standard cells 1.079 mm2, against the plan's 1.9 mm2 of
cells. Scan flip-flops, the clock tree and timing repair will add to the
cell area.

The cells of each unit are listed below. Wrappers (SRAM, clock gate and
synchronizer) count with the unit that holds them, and a lane's own glue is
under ``coadd_lane``.

===============  ==================  ======  ==========  =========  =============================
Unit             Module              Copies  Cells each  Cells all  Budget each
===============  ==================  ======  ==========  =========  =============================
Dispatch         coadd_dispatch      1       266         266        800
Ingest           lane_ingest         3       534         1,603      1,500
Lane control     lane_ctrl           3       1,369       4,109      3,500 with the output buffer
Correlator       lane_correlator     3       861         2,583      8,500 with the lag units
Lag units        lag_unit            12      1,373       16,482
Peak fit         lane_peak_fit       3       1,979       5,937      2,500
Interpolator     lane_interp         3       9,145       27,437     13,500
Spike test       lane_spike          3       1,795       5,386      3,500
Accumulator      lane_accum          3       626         1,878      2,500
Output buffer    lane_outbuf         3       766         2,300
Lane glue        coadd_lane          3       347         1,042
Reference        coadd_reference     1       466         466        800
Merge            coadd_merge         1       1,284       1,284      1,200
Registers        coadd_regs          1       1,544       1,544      1,200 with the AXI slave
AXI slave        coadd_axi           1       538         538
Top              coadd               1       54          54
===============  ==================  ======  ==========  =========  =============================

A lane comes to 22,914 cells against its budget of 37,000 (lane control
and output buffer together 2,135 against 3,500), and the shared logic to
4,152 against 4,000. The lanes are smaller than planned mainly because the
interpolator, the correlator and the spike test map to about two thirds
of their budgets.

2 Timing
========

Synthesis reports the clock met under its layout estimate, with a late
derate of 5% on top of the constraints' own 5%, which was added after the
first build. Its closing lines are kept in ``tools/logs/synth_first.txt``.

The change and its effect are listed below. The fan-out figures time the
netlist with ideal clocks and wires by fan-out alone, before any repair.

==============================  =============  ==========================
Figure                          Medium effort  High effort, 5% margin
==============================  =============  ==========================
Cells                           73,936         72,909
Area (um2)                      2,342,536      2,332,821
Estimated slack (ns)            +0.21          +0.04 (with margin)
Worst slack, fan-out wires      -0.91          -1.03
Endpoints below 0, same         736            621
==============================  =============  ==========================

The path families with the least slack under the fan-out wires are listed
below, one line for each start and end register group, with the worst lane.

=======  =====================================  =====================================  ==========================================
Slack    Start                                  End                                    Logic
=======  =====================================  =====================================  ==========================================
-1.03    ``u_peak_fit.rise_q``                  ``u_peak_fit.rise_q``                  40-bit subtract, sign select (SPLIT), and
                                                                                       the restoring divide step
-0.76    ``u_correlator.corr_value``            ``u_peak_fit.rise_q``                  peak compare into the same register
-0.64    ``u_correlator.first_q``               ``g_lag[*].u_lag.acc``                 ``first`` fans out to 160 bits, then
                                                                                       carry-save and a 40-bit adder
-0.63    ``u_ctrl.pass_shift_q``                ``u_interp.prod_sum``                  phase select of the coefficients, then
                                                                                       the partial products
-0.61    ``u_spike.mean``                       ``u_spike.value``                      compare with the threshold and replace
-0.56    ``u_ctrl.pass_threshold_q``            ``u_spike.value``                      same compare, from the threshold
-0.53    ``u_accum.spikes``                     ``u_ctrl.held_spikes``                 spike count into the header
-0.49    ``u_regs.count_*_q``                   ``u_regs.count_*_q``                   32-bit event counters
=======  =====================================  =====================================  ==========================================

OpenSTA, with ideal clocks, no wire load and the 5% derates, gives the
worst setup slack on ``clk`` as +0.52 ns, from the accumulator SRAM's read
data to ``u_accum.taken``, and +5.26 ns on ``aclk``. The recovery paths of
the synchronized resets miss by up to 4.1 ns there, because synthesis
leaves the reset nets (about 9,000 loads) unbuffered for placement to
build. All 1,010 hold misses, down to -0.82 ns, are SRAM input pins
(``A_DIN``, ``A_ADDR``, ``A_BM``, enables), whose hold is 0.85 to 1.05 ns at
the slow corner. The early SRAM clock of the floorplan plan is meant to
cover them.

3 Checks
========

The equivalence check proved the netlist equal to the RTL in 44 s, with
``scan_en`` held at 0, the scan outputs taken off both sides and the 13
SRAMs compared at their pins:

::

   Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free ...
   golden_x: dont_care ... boxes, compared at their pins alone: 13

The reference holds x from full case statements and from one read past the
end of a vector (``coadd_merge.sv`` line 63, ``request[index]``), so an x
of the RTL was let take any value.

The early sign-off run on the netlist passed the lock, sdc and constrained
checks in both modes. The exceptions check failed on the two false paths
of the scan ports in functional mode, which match no path until the layout
flow stitches the chains. The crossing check, run on a netlist-only DEF,
passed all 11 items with the bridge's synchronizers and holding registers
listed.

4 Not checked
=============

No placement or clock tree exists yet, so setup with real wires, hold after
the tree and the early SRAM clock are not measured. The testbench did not
run on this netlist.

5 Lane count
============

The lane count is the sizing parameter, set from this synthesis to come
nearest the planned 115,000 cells within one sign-off level. The figures
for each count are listed below, scaled from the measured lane (22,914
cells) and shared logic (4,152 cells).

======  =========  ==========  ================================================
LANES   Cells      SRAM (mm2)  Floorplan at 62% utilization, 2:1
======  =========  ==========  ================================================
2       49,980     0.868       Fits
3       72,909     1.254       Fits: core about 2.74 x 1.37 mm, three stacks of
                               784.48 um with 390 um left for four strips
4       95,808     1.641       Does not fit: core about 3.15 x 1.57 mm, while
                               four stacks and five strips need at least
                               4 x 784.48 + 5 x 70 = 3,488 um
======  =========  ==========  ================================================

Four lanes would come nearer 115,000 cells, but their SRAM stacks can't
stand side by side along the north edge of a 2:1 core at 62% utilization,
because every macro is 784.48 um wide and may only be placed R0 or MX.
The block therefore keeps LANES = 3, the planned count, with 13 SRAMs, and
the cell count stays 37% under the estimate. No function was added or
removed to change it.
