.. ============================================================================
.. views.rst : hand-off views of coadd and their checks
.. ============================================================================

==============
Hand-Off Views
==============

The hand-off views were built with ``make views`` on the layout of commit
9e283e6, build of the fixed outline (die 2940.84 x 1470.42 um). Its flow
ran in a build folder of its own, and the final stage wrote the database,
DEF, GDS and the parasitics of each corner side by side:

::

   make -j2 views FLOW_BUILD=build/c4

Make rebuilt nothing of the layout. The slow and fast parasitics are the
final stage's nominal extraction with its capacitance multiplied by 1.12
and 0.88. The cell views are those that ``flow/settings.tcl`` names, the
copies that sign-off times with. The whole target took 37 s as two
parallel jobs, with the layout tool on 4 threads instead of the flow's 8,
every check included, while a sign-off run shared the machine. The views
and checks of sections 1 to 3 come from that run.

1 Views
=======

The views are written into ``views/`` under the build folder, as listed
below. The database, DEF, GDS and parasitics are named by ``VIEW_DATABASE``,
``VIEW_DEF``, ``VIEW_GDS`` and ``VIEW_SPEF_DIR`` in ``flow/views.mk``.

==============================  ==================================================
File                            Content
==============================  ==================================================
``coadd.gds``                   The GDS that sign-off reads, copied
``coadd.lef``                   Abstract: 361 signal pins where they are placed,
                                58 VDD and 58 VSS straps on TopMetal1 as pins,
                                Metal1 to Metal4 and TopMetal1 blocked less a
                                spacing round each pin, Metal5 blocked in 876
                                bands between the reserved tracks, nothing on
                                TopMetal2
``coadd.v``                     Netlist for simulation, without supply pins and
                                fill cells (84,541 instances)
``coadd_lvs.v``                 Netlist for LVS, with supply pins and fill cells
                                (242,394 instances)
``coadd_CORNER.lib``            Timing model at slow, typical and fast, one
                                session a corner, from ``func.sdc`` without its
                                driving cells
``coadd_CORNER_arrival.txt``    Mean clock arrival at the registers, which the
                                port budgets count from
``coadd_CORNER.spef``           The final stage's parasitics, copied
``func.sdc``, ``shift.sdc``     Stand-alone constraints of each mode (section 3)
``pin_order.txt``               The committed pin order ``doc/pin_order.txt``
``density.rpt``                 Layer density of the GDS over the die and its
                                lowest and highest 100 x 100 um tile
==============================  ==================================================

The mean clock arrival of each corner is listed below with the clock tree
path that the model gives at an ideal clock edge. The model holds only the
earliest and latest arrival, and the earliest one of ``clk`` is an SRAM
clock pin (the window SRAM of lane 0 at slow), which is clocked about 1 ns
early.

========  ============  =================  ============  =================
Corner    ``clk``       ``clk`` tree       ``aclk``      ``aclk`` tree
========  ============  =================  ============  =================
slow      2.005 ns      0.925 to 2.161 ns  0.410 ns      0.406 to 0.429 ns
typical   1.336 ns      0.615 to 1.457 ns  0.267 ns      0.261 to 0.283 ns
fast      0.945 ns      0.437 to 1.045 ns  0.189 ns      0.182 to 0.200 ns
========  ============  =================  ============  =================

2 Checks
========

``make views`` runs four checks of the project's own. Each writes a report
under ``views/checks/`` and leaves a stamp only when it passes. Their
results on this layout are listed below.

=============================  ===============================================  ======
Check                          Measures                                         Result
=============================  ===============================================  ======
``views_lef_check.tcl``        The abstract read back: every port of the pin    pass
                               order on its edge, layer, position and place
                               along the edge, supply pins on TopMetal1 only,
                               Metal1 to Metal4 and TopMetal1 open only within
                               twice the spacing of a pin, no shape within
                               0.31 um of the 876 reserved Metal5 tracks, and
                               Metal5 open nowhere else, nothing on TopVia2 or
                               TopMetal2
``views_liberty.py``           Each budgeted port's setup, hold and clock-to-   pass
                               output arcs at every corner against the budgets
                               of ``func.sdc`` (642 checks a corner)
``pin_order_check.tcl``        The DEF that sign-off reads against              pass
                               ``doc/pin_order.txt``: edge, index, layer and
                               position of all 361 pins
``views_sdc_check.tcl``        Each stand-alone SDC: no ``source``, no call of  pass
                               sign-off's procedures, no machine path, every
                               exception of the project's SDC present with the
                               same reason, and read without warnings from a
                               scratch folder with the simulation netlist and
                               the slow cell models
=============================  ===============================================  ======

The Liberty check holds each port to these conditions, where M is the mean
clock arrival, kl and ke are the constraints' late and early derates (1.05
and 0.95), S and H are the model's setup and hold arcs, and Dmax and Dmin
its late and early clock-to-output delays:

* input setup: kl M + Bmax + S + Us <= T
* input hold: ke M + Bmin - Uh >= H
* output setup: kl Dmax + Bmax + Us <= T + ke M
* output hold: ke Dmin + Bmin - Uh >= kl M

The model's setup and hold arcs already hold the derates, but its
clock-to-output delays hold none: on the earlier layout the arcs of
``out_data[63]`` came out the same from constraints without derates. A
chip's timer derates them as cell delays, and the check does the same. The
model holds no uncertainty, so Us (0.23 ns) and Uh (0.05 ns) are added.
Checks are read at an ideal clock edge, worst over input transitions up to
0.2 ns, and outputs at the constraints' load. The four unread address bits
that the sign-off configuration allows have no arc and are held to have
none. The least margins are listed below.

========  ============  ============  ============  ============
Corner    Input setup   Input hold    Output setup  Output hold
========  ============  ============  ============  ============
slow      0.794 ns      0.305 ns      1.946 ns      0.373 ns
typical   1.737 ns      0.177 ns      2.450 ns      0.211 ns
fast      2.281 ns      0.094 ns      2.736 ns      0.120 ns
========  ============  ============  ============  ============

At every corner the least input setup margin is ``out_ready``, the least
input hold margin ``in_data[45]``, the least output setup margin
``out_data[62]`` and the least output hold margin ``out_data[75]``. The
timer was run on the same ports,
one corner a session, with the model's constraints and the same
parasitics, and its slack is compared with the check's margin below.

==============================  =======  =============  ==========
Port and check                  Corner   Check margin   Timer slack
==============================  =======  =============  ==========
``out_ready`` input setup       slow     0.794 ns       0.887 ns
``in_data[45]`` input hold      slow     0.305 ns       0.305 ns
``out_data[62]`` output setup   slow     1.946 ns       1.971 ns
``out_data[75]`` output hold    slow     0.373 ns       0.409 ns
``in_data[45]`` input hold      fast     0.094 ns       0.094 ns
``out_data[75]`` output hold    fast     0.120 ns       0.137 ns
``out_ready`` input setup       fast     2.281 ns       2.335 ns
==============================  =======  =============  ==========

No margin of the check lies above the timer's slack. The input setup
margins differ most, because the check reads the worst input transition up
to 0.2 ns where the timer switched the port ideally. The rest differ
because the timer counts from one reference register rather than from the
mean arrival.

The models leave out the exceptions that end at a port, so the scan outputs
keep arcs in the ``func`` model, which is tighter than the constraints. The
mean arrivals are measured as the models are, from an ideal edge at the
clock port without a driving cell.

3 Stand-Alone Constraints
=========================

``constraints/func.sdc`` and ``constraints/shift.sdc`` source sign-off's
clock-arrival procedures (``/opt/signoff/sdc.tcl``) and take each clock's
budget reference from ``at_mean_arrival``, so they do not stand alone
outside the project. ``flow/views.tcl`` reads each mode's SDC on the final
layout with the slow and fast corners loaded, asks those procedures for
each clock's reference register, and writes a copy in which the ``source``
line becomes a comment and each ``[at_mean_arrival CLOCK]`` becomes
``[list -clock CLOCK -reference_pin [get_pins {PIN}]]``. Both modes got the
same registers:

========  ==================================================================
Clock     Reference pin
========  ==================================================================
``clk``   ``g_lane[0].u_lane.u_accum.read_addr[6]$_DFFE_PN0P_/CLK``
``aclk``  ``u_axi.axi_rdata[8]$_DFFE_PN0P_/CLK``
========  ==================================================================

Every other line, clocks, budgets and exceptions with their reasons, is
copied unchanged (10 exceptions in ``func``, 8 in ``shift``).

4 Checks Seen to Fail
=====================

Each check was run on damaged copies of its input, with the results
listed below. These runs were made on the earlier layout of the outline
before RTL freeze (die 2857.68 x 1428.84 um), whose coordinates and register
names appear in the messages, and were not repeated on the layout of commit
9e283e6. Every run ended with exit status 1. With the damaged pin order
given to make (``PIN_ORDER``), ``make -k views`` failed on the abstract and
pin-order checks and left neither stamp.

=======================  ======================================  ==================================================
Check                    Damage                                  Message
=======================  ======================================  ==================================================
``views_lef_check``      First Metal5 band lowered from 0.31 to  ``obstruction on Metal5 (0.000 0.200)
                         0.20 um                                 (2857.680 1.370) within 0.310 um of the reserved
                                                                 track at y 0.000``
``views_lef_check``      A TopMetal2 obstruction added           ``obstruction on TopMetal2 (10.000 10.000)
                                                                 (20.000 20.000)``
``views_lef_check``      Second Metal5 band deleted              ``Metal5 open outside a reserved track at
                                                                 (0.000 1.370) (2857.680 3.670)``
``views_lef_check``      Second Metal3 obstruction deleted       ``Metal3 open away from the pins at (1.420 42.530)
                                                                 (2857.680 43.150)``
``views_lef_check``      Shapes of ``in_data[0]`` and            ``in_data[0]: at (117.600 0.500), the pin order
                         ``in_data[16]`` swapped                 has (114.720 0.500)`` and three more
``views_liberty``        ``out_ready`` setup arc raised by 1 ns  ``slow out_ready: input setup arc 1.569 ns
                         at slow, ``in_valid`` hold arc removed  against 1.370 ns``, ``fast in_valid: no input
                         at fast                                 hold arc to clk in the model``
``views_liberty``        Fast arrival file given with the slow   ``slow aclk: mean arrival 0.182 ns outside the
                         model                                   model's clock tree, 0.402 to 0.439 ns`` and 83
                                                                 input hold faults
``pin_order_check``      ``in_data[0]`` and ``in_data[16]``      ``in_data[0]: position 19 along the edge, the pin
                         swapped, ``aclk`` listed on Metal4      order has 20``, ``aclk: on Metal3, the pin order
                                                                 has Metal4`` (5 faults)
``views_sdc_check``      ``source`` line put back, one reason    ``line 52 sources a file``, ``exception without a
                         deleted (``shift``)                     written reason: set_false_path -hold -from
                                                                 [get_clocks clk] -to [get_clocks aclk]``
``views_sdc_check``      Reference pin of ``clk`` renamed        ``reference pin g_lane[1].u_lane.u_spike.
                         (``func``)                              prod_sum[14]$_DFF_P__x/CLK is not a pin of the
                                                                 netlist``, and the reading stops
``views_sdc_check``      ``in_*`` renamed ``inx_*`` (``func``)   the reader's warnings that no port matches and
                                                                 that two delay commands name nothing
=======================  ======================================  ==================================================

5 Not Checked
=============

The views have not been read by a chip flow: the abstract was not routed
against, the LVS netlist was not run through LVS, and the models were not
timed at a top level. No check reads the two netlists, beyond reading the
simulation netlist with each stand-alone SDC. The stand-alone constraints
give one reference register for both corners, while sign-off picks it again
at each corner.

The pin order was written again from the layout of commit 9e283e6 with
``make pin-order`` into a scratch file, which equals ``doc/pin_order.txt``
line for line, so the committed file stands. The checks seen to fail in
section 4 were not run again on this layout.
