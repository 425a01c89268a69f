.. ============================================================================
.. release3.rst : clock tree and power recovery of release 3.0
.. ============================================================================

===========
Release 3.0
===========

Release 3.0 is the next base of ``coadd``. It keeps release 2.1's function,
with change 2 merged into the RTL, and release 2.x's ports, pins, pin
order, outline, SRAM places, grid, lane columns, spares plan, modes and
limits. New are 29 clock gates on enable-register groups that release 2.x
clocked every cycle, SRAM clock buffers fed from beside their taps, reset
trees built after placement and an ECO stage that repairs hold only where
sign-off needs it. The upper ``clk`` tree designed for the floorplan was
built in three attempts and is not in the release. This record gives the
power analysis that came first, each measure's estimate against its
result, the tree's attempts and measurements, the runs that decided the
release, and every figure of release 2.1 beside release 3.0's. Release 3.0
is not signed off: setup misses its goal, and the clock skew at slow and
one upper-tree net miss their targets (section 6).

1 Change 2 in the RTL
=====================

The RTL part of change 2's patch was applied to ``rtl/lane_ctrl.sv`` of
release 2.0 (commit 9f28536). The patch kept the file's alignment, so
``git diff -w`` against release 2.0 with the patch applied is empty at that
commit, and the later diff of ``rtl/`` holds only the clock gates of
section 3. The level ``coadd_eco2`` left the head with its patch, base
digest, spare ledger, held-wiring and mask scripts and ECO stages. The
bench is release 2.1's, locked. Its design file holds eleven runs and
``spike_zero``, and ``spike_start`` runs unchanged in an extra bench beside
the SRAM pin-check bench. The fault that drops the zero detect
(``tests/cases/zero_detect_dropped.patch``) now stands in ``coadd``'s
configuration. On the merged RTL the bench passed all twelve runs
(sign-off ``--only lock,design,bench``), and synthesis gave 71,429 cells,
the same netlist as a second synthesis of the same RTL.

2 Power Analysis of Release 2.1
===============================

Before any change, release 2.1's workload power (99.790 mW at the typical
corner, from the closure run of change 2) was split by unit and kind.
``scripts/power_split.py`` reads sign-off's per-instance power of that run,
the final netlist and the workload's net activity, and
``runs/release3_power_split.txt`` holds its output. Its kinds add up to
sign-off's total exactly.

=====================================  ========  =======
Kind                                   mW        Share
=====================================  ========  =======
Clock buffers, internal                10.375    10.4%
Clock nets, switching                  9.966     10.0%
Register clock pins, free ``clk``      20.009    20.1%
Register clock pins, behind the gates  12.288    12.3%
Register clock pins, ``aclk``          0.295     0.3%
Register data and outputs              13.044    13.1%
Logic, internal and switching          16.943    17.0%
SRAMs                                  16.725    16.8%
Clock gates and leakage                0.145     0.1%
=====================================  ========  =======

The largest consumers over the three lanes are the interpolators (24.2 mW),
the accumulators (19.8 mW, 13.3 of it SRAM), the ungated clock tree (12.6
mW) and the lag units (9.1 mW). A register's clock pin is charged by the
power calculation at about 0.040 pJ a cycle whether or not it loads, so the
4,107 registers on the free ``clk`` cost 20.0 mW. Of the free tree's 12.6
mW, 7.5 mW is in the 814 leaf nets and their buffers and 2.5 mW in the 112
upper nets.

``scripts/enable_groups.py`` finds every register on the free ``clk`` whose
D input equals its Q under some condition, groups them by enable net, and
takes each group's load share from its enable's duty in the workload. It
found 3,176 such registers in 311 groups (``runs/release3_enable_groups.tsv``).
Synthesis names 2,961 of them enable registers, as the plan counted:
descriptors 311 a lane, peak fits 201, correlators 168, ingests 65, the
merge 267 and the register block 70. The plan's list left out the lanes'
input registers (267), the bridge (37), the reference (48), the output
buffers' pointers (21) and the dispatch (16), and the logic search adds
195 event counter bits in the register block. At the plan's rule (at least
8 registers on one enable, loading in under a quarter of the cycles) there
are 74 groups with 2,685 registers.

3 Clock Gates
=============

Each measure got its saving from these figures before it was built. The
gates of release 3.0 (Specification, section 5.5) cover 190 of the groups
that ``enable_groups.py`` lists, which by its estimate save 12.57 mW of
register clock pins: control 4.32, peak fit 2.32, correlator 1.72,
registers and bridge 1.30, merge 1.23, input registers 1.01 and ingest
0.67 mW. The designed upper tree was estimated at 1.0 mW below the tree
builder's (``power_split.py``, section 5 of its output: 22 nets of about
0.20 pF in place of 112). The goal on ``power_mw`` in
``signoff/coadd.toml`` is their sum taken from release 2.1's figure,
99.79 - 12.57 - 1.0 = 86.2 mW, set before the first layout run of release
3.0. The estimate leaves out the leaf buffers and nets that the gates
also stop, the gates' own subtrees and any change in hold buffers.

29 gates were added in the RTL, each a ``clock_gate`` instance whose enable
is its group's load condition in the same cycle, made combinationally from
registers, and from ``out_ready`` at the merge (review finding H3). Where
one gate serves several groups, the inner conditions stay on the
registers. No register changed domain, reset or scan chain, and ``git diff
-w`` of ``rtl/`` shows only the gates, the ``scan_en`` ports that they
need and registers moved between ``always_ff`` blocks. The locked bench
passed all twelve runs, the extra benches and the four-state run on the
gated RTL. Synthesis of the gated RTL gives 70,496 cells against 71,429,
with 8,452 of the 9,831 registers behind 71 gates and 1,274 left on the
free ``clk``.

The gates are proved to be enables and nothing more. ``make
equiv-release`` synthesizes release 2.1's RTL from the commit that merged
change 2 and proves the level's final netlist against it register by
register, with every clock gate read as the enable of its registers
(``tools/README.rst``). A gate's enable that is wrong or one cycle late
shows as a register that differs. The proof was seen to fail on two bad
netlists: lane 0's descriptor gate enable tied to the arrival gate's
enable net (not equivalent, the 20 ``d_shift`` registers differ), and
lane 0's pass gate enable taken from ``pass_start_q``, one cycle late as in
finding H3 (not equivalent, 172 points differ). A variant with an added
register delaying an enable ends as no answer, since that register has no
partner, and so fails too. Sign-off's own equivalence check proves the
final netlist against release 3.0's RTL.

The gates that stay ungated and their reasons are listed in the
specification. Two of them need a note here. The ingest write data group
launches straight into the SRAM inputs, which had the block's tightest
hold at fast in release 2.0 (+0.083 ns, review finding H2); it is gated,
and its branch is balanced at the fast corner as well. The two
configuration registers with reset values other than 0 stay ungated
because a two-state simulation applies an asynchronous reset to a gated
register only at a falling reset edge, which the synchronized core reset
does not give at power-up, so the bench would read 0 where silicon reads
the reset value.

The closure run of release 3.0 measures 81.31 mW on the workload, 18.48 mW
below release 2.1 and 4.89 mW under the goal, by the same split
(``runs/release3_power_split_3.0.txt``). The estimate and the result,
measure by measure, are listed below.

=========================================  ========  ===========================
Measure                                    Estimate  Measured
=========================================  ========  ===========================
Clock gates, register clock pins           12.57 mW  12.90 mW (free ``clk`` pins
                                                     -13.46, gated pins +0.57)
Clock gates, leaf buffers and nets behind  (none)    5.13 mW of tree buffers and
the new gates                                        nets; the gates cost 0.07
                                                     mW more
Designed upper tree                        1.0 mW    not built
Sum                                        13.57 mW  18.48 mW (all kinds)
=========================================  ========  ===========================

4 Upper Clock Tree
==================

4.1 Designed tree
-----------------

The plan's tree was built three times, each time from the cause that the
run before showed. Every figure below is from the flow's final database,
measured by ``scripts/measure_clocks.tcl`` on the flow's extraction, with
setup and hold from the flow's ECO stage. The first attempt ran on release
2.0's placed design, the others on release 3.0's gated design.

==================================  ============  =========  ============  ===========  ===========  ========  ============
Attempt                             Skew slow /   Mean slow  SRAM advance  Largest      Setup /      Hold      Trunk-rule
                                    fast (ns)     (ns)       (ns)          upper net    hold (ns)    buffers   shapes
                                                                           (pF)
==================================  ============  =========  ============  ===========  ===========  ========  ============
1. Tiers from the root, early       0.777 /       2.062      0.611 to      0.433        +0.487 /     1,070     3 nets
   feeds for late gates             0.454                    1.014                      +0.115
2. Ladder-balanced taps and gate    0.342 /       2.113      0.946 to      0.260        +0.825 /     3,190     10 + 13
   feeds, branches round the        0.282                    1.122                      +0.130
   stacks, density 0.70
2. The same at density 0.90         0.303 /       2.234      1.036 to      0.326        +0.770 /     (not      3 + 134
                                    0.320                    1.163                      +0.106       counted)
3. Trunk nets classed as the rule   0.431 /       2.232      0.982 to      0.402        +0.777 /     3,457     3 + 1
   check classes them, trunk        0.351                    1.181                      +0.104
   repair rounds kept only where
   they help, density 0.90
Tree builder, gated design,         0.435 /       1.960      0.679 to      0.409        +0.605 /     (not      0
density 0.70 (commit 750b471)       0.261                    1.069                      +0.044       counted)
Tree builder, density 0.90          0.585 /       2.041      0.774 to      (not         +0.663 /     (not      0
                                    0.277                    0.994         measured)    +0.103       counted)
==================================  ============  =========  ============  ===========  ===========  ========  ============

The targets are a skew of 0.35 ns at slow and 0.25 ns at fast, a mean
insertion of 2.1 ns, an SRAM advance of 0.6 to 1.1 ns, 0.25 pF on any
upper-tree net and no trunk-rule shape. The release row's setup and hold
are sign-off's (hold in shift mode at fast), the others the flow's.

The first attempt put a root buffer at the ``clk`` pin, a trunk to a
distribution point and tiers of buffers to a tap per lane column and per
shared zone, with the largest gates on early feeds off the root net. The
feeds were overloaded and unbalanced: gate leaf means spread from -0.07 to
+0.52 ns of the free mean, and each stack's SRAM branch ran about 1 mm
over the SRAMs (0.43 pF routed).

The second attempt balanced the taps with a ladder of buffer and delay
cells, gave each gate a feed cell chosen against the free mean, aimed the
ingest write gates at the fast corner as well, and ran every branch that
met a stack round it instead of over it, since those branches routed 2 to
4.6 times their half-perimeter. It met the slow skew at density 0.70, but
missed the fast skew and the insertion, left 23 trunk-rule shapes on short
delay-cell nets and tree-builder nets, and needed 3,190 hold buffers
(release 2.0: about 714).

The third attempt classed a trunk net exactly as the rule check does (a
clock net that feeds a buffer, inverter, delay cell or gate), gave the SRAM
branch nets the rule after the SRAM buffers joined them, padded every cell
on a trunk net, rerouted trunk nets after antenna repair and kept a trunk
repair round only where it lowered the count. The shapes fell to 3 + 1 but
the skew rose to 0.431 / 0.351 ns. The router's own antenna cure moved a
long trunk net with a diode onto Metal2 and Metal3, and the ECO stage's
reroute then lost the spacing obstructions. The half-lane taps of lane 0
and lane 2 reached subtrees of six levels (about 0.85 ns), and the tree
followed the latest tap, so the mean insertion stayed near 2.23 ns. The
SRAM advance, aimed at 1.0 ns at the clock stage, grew by 0.1 to 0.18 ns
after routing. Of about 3,460 hold buffers, 1,269 sat on scan links
between registers of different gates, 420 on data paths between different
gates' groups, 330 between gated and free registers and 184 at SRAM
inputs.

Each attempt's scripts are in the commit that closes it; the last stands
at commit 2ac55bb. Release 3.0 keeps the tree builder's tree
(``flow/cts.tcl`` as in release 2.x), which signs off with a clean rule
check on the gated design, and changes how the SRAM clock buffers are fed
(section 4.3). The plan's tree remains open with its best figures.

4.2 Tree builder on the gated design
------------------------------------

With 8,452 registers behind 71 gates, the tree builder's tree reaches the
free registers and the gates' clock pins only. Its skew at slow fell from
release 2.1's 0.704 ns to 0.435 ns, and its mean insertion from 2.035 to
1.960 ns. The gate leaf means lie from -0.094 to +0.229 ns of the free
mean at slow and from -0.048 to +0.164 ns at fast, and the SRAM clock
advance from 0.679 to 1.069 ns at slow. One upper net (``clknet_2_0__f_clk``)
carries 0.409 pF at slow.

4.3 SRAM clock buffers, reset trees and scan inputs
---------------------------------------------------

The closure run of the tree builder's layout (commit 750b471, a clean
checkout in a new build folder) reproduced the figures of section 4.2 and
signed off at +0.605 ns of setup at slow and +0.044 ns of hold at fast in
shift mode (section 6), under the goals of +0.75 and +0.06 ns. Its paths
gave three causes, each fixed in the flow:

* The SRAM reads into the accumulators' ``taken`` registers led setup
  (+0.596 to +0.72 ns in the flow). Lane 2's accumulator SRAM was clocked
  at 1.34 ns, 0.53 ns before its read registers: its clock buffer stood at
  the SRAM and hung on a tree net with 3.1 mm of routed wire round the
  stacks (0.40 pF), and that buffer took 0.47 ns where the placement
  estimate that aimed it had seen about 0.15 ns. Every SRAM buffer's tree
  net carried 0.6 to 3.1 mm.
* A recovery path from the core reset synchronizer to the spare flop of
  cluster 23 (+0.62 ns) ran through 50 buffers. Its reset leaf net,
  built before the timing-driven placement, had its loads spread over 800
  um by that placement, and the spare had joined a leaf 1.1 mm away, the
  nearest one with a load to spare.
* The scan inputs' first links (``scan_in[3]`` into lane 0's interpolator,
  +0.044 ns) read +0.15 ns in the flow. The port budgets count from a
  register clock pin near the mean arrival: sign-off picks it at the fast
  corner alone, the flow over both corners, and the flow's pin arrived
  0.11 ns later at fast. A scan input reaches its first register through
  one buffer, so nothing else covers the gap.

The runs below, each from the placement or clock stage to the ECO stage,
decided the fixes. Figures are the flow's, on its own extraction after the
ECO stage: setup at slow, and the clock figures of ``measure_clocks.tcl``.

======  =============================================  ========  ============  ========  ==============  =========
Run     Change against the closure layout              Setup     Skew slow /   Mean      SRAM advance    Largest
                                                       (ns)      fast (ns)     (ns)      (ns)            upper net
                                                                                                         (pF)
======  =============================================  ========  ============  ========  ==============  =========
R0      None (closure layout of commit 750b471)        +0.596    0.435 /       1.960     0.679 to 1.069  0.409
                                                                 0.261
R1      SRAM buffers beside their taps (buf_8),        +0.690    0.543 / (not  2.199     0.664 to 1.286  0.367
        aimed on the placement estimate; spares on               measured)
        the nearest reset leaf
R2      SRAM buffers at the SRAMs, aimed on global     +0.470    0.438 / (not  2.104     0.632 to 0.883  (not
        routes; reset trees after the timing-driven              measured)                               read)
        placement
R3      As R2, aimed at the clock's mean arrival,      +0.473    0.408 / (not  2.145     0.711 to 0.846  0.396
        tolerance 0.05 ns                                        measured)
R4      SRAM buffers (buf_16) beside their taps,       +0.691    0.378 /       2.087     0.742 to 1.030  0.304
        aimed at the clock's mean on global routes,              0.231
        tolerance 0.08 ns; reset trees after the
        placement; scan input hold gap (release 3.0)
R5      As R4, aimed at 1.05 ns of advance             +0.518    0.409 /       2.093     0.777 to 1.011  0.313
                                                                 0.228
R6      As R4, every port's hold repaired with 0.12    +0.731    0.377 /       2.257     0.769 to 1.008  0.311
        ns in hand from the routing stage on                     0.269
R7      As R6, hold margin at the clock stage 0.05 ns  +0.655    0.386 /       2.240     (not read)      0.313
                                                                 0.275
======  =============================================  ========  ============  ========  ==============  =========

R1 moved the long wire off the tree: each buffer stands beside its tap's
driver and drives its SRAM's clock pin. Its rounds, on the placement
estimate, moved buffers in every round, four SRAMs ended above 1.1 ns of
advance, and two SRAM clock pins broke the SRAMs' 0.60 ns slew limit at
slow behind 2.9 and 2.6 mm of routed wire from a ``buf_8``. Its worst paths
were still the spare flops' recovery checks (+0.69 and +0.77 ns), on leaf
nets that the timing-driven placement had spread. R2 built the reset trees
after that placement, with the reset nets held untouched through it, and
the recovery checks left the worst paths in every later run. R2 and R3
kept the buffers at the SRAMs and aimed them on global routes, but the
tree nets still carried the wire to the stacks and the advance came out
0.1 to 0.15 ns under the aim after routing. R4 combines the buffer beside
its tap, a ``buf_16`` for the wire (no slew miss), the aim at the clock's
mean arrival measured on global routes, and the kept best round. It met the
fast skew, the mean insertion and the SRAM window, left one upper net at
0.304 pF and the slow skew at 0.378 ns, and its worst paths are again the
accumulators' reads (+0.691 ns). R5 aimed 0.05 ns earlier to buy setup on
those reads: the routed advance of lane 2's accumulator SRAM came out
lower, not higher, and setup fell to +0.518 ns. The SRAM advance varies by
about 0.1 ns from run to run with the taps the rounds settle on, more than
the aim moves it, so R4's settings stand and the setup goal stays open
(section 6).

R4's closure layout (commit 8cf77f4) signed off every check of the design
that finished, at +0.684 ns of setup and +0.129 ns of hold, but failed the
floorplan check: 63.20% of the core against the band of 61 to 63%. Its ECO
stage had repaired every endpoint below +0.10 ns of hold at fast and added
1,839 buffers (0.35 points); the layout before the ECO stood at 62.85%.
The closure layout of commit 750b471 had failed the same check at 63.16%.
Three answers were tried, each from R4's finished layout or from scratch:

* ECO hold target +0.07 ns (sign-off's +0.06 ns and the 11 ps by which
  sign-off read under the flow at release 2.0) and margin +0.075 ns: the
  finished layout's +0.070 ns at fast needed no repair, and utilization
  stayed at 62.88%. With sign-off's constraints on the flow's extraction
  the outputs then read +0.062 ns (``out_data[64]``) and ``scan_out[0]``
  +0.065 ns, 0.023 ns under the flow.
* The port gap on every port from the routing stage on (R6) or only in the
  ECO stage: the hold repair, which treats every endpoint below its margin,
  added 700 to 850 buffers and left 63.01 to 63.10%. R6 and R7 also moved
  the whole layout: insertion rose to 2.24 and 2.26 ns.
* The taken fix: the ECO stage checks the outputs' hold with 0.03 ns in
  hand and gives an output that falls short a delay cell in place of its
  port buffer. On R4's finished layout 14 port buffers became delay cells
  and no other hold repair was needed: utilization 62.88%, setup +0.690 ns
  in the flow, hold +0.0706 ns at fast with sign-off's constraints on the
  flow's extraction. Its layout is R4's up to the finish stage.

A balancing step for the gates was tried at the clock stage: each gate
whose leaf mean lay more than 0.04 ns before the free mean would get a
buffer or delay cell ahead of its clock pin. On the placement estimate at
that stage every gate lay within -0.04 to +0.07 ns of the free mean, so it
changed nothing; the spread of -0.12 to +0.16 ns comes with routing and the
later repairs. It was not kept.

5 Placement Density and Wire
============================

Release 2.0 placed at a density of 0.70 and its lanes spread over their
whole columns. On the gated netlist the legalized wire estimate of
placement fell from 4.675 m at 0.70 to 4.516 m at 0.80 and 4.425 m at 0.90,
and the routed wire from 5.885 m at 0.70 to 5.665 m at 0.90, with no
overflow and no router violation at either density. At 0.90 the tree
builder's skew rose to 0.585 ns at slow, and the designed trees of
attempts 2 and 3 kept their misses, so release 3.0 keeps 0.70. The lane
column shares on the placed and final layouts stay at 90% or more a lane
(section 6). Release 3.0's routed wire, 5,651.5 mm, is 4.3% below release
2.0's 5,907.0 mm, both measured by ``scripts/wire_by_unit.py`` on the
final DEFs, release 2.0's rebuilt by ``make`` at commit fb436df
(``runs/release3_wire_by_unit.txt``):

====================  ============  ============  ========
Unit                  Release 2.0   Release 3.0   Change
====================  ============  ============  ========
Between units         1,561.9 mm    1,422.9 mm    -8.9%
Correlators           1,030.3 mm    1,035.8 mm    +0.5%
Interpolators         964.1 mm      925.8 mm      -4.0%
Accumulators          361.5 mm      258.9 mm      -28.4%
Ingests               313.8 mm      243.6 mm      -22.4%
Clock tree            296.0 mm      308.9 mm      +4.4%
Controls              220.7 mm      200.9 mm      -9.0%
Merge                 219.9 mm      270.1 mm      +22.8%
Lane inputs           205.8 mm      240.9 mm      +17.0%
Registers             164.7 mm      179.5 mm      +9.0%
Peak fits             161.1 mm      159.9 mm      -0.7%
Output buffers        124.5 mm      117.7 mm      -5.4%
Spike tests           117.9 mm      126.4 mm      +7.2%
Reference             89.9 mm       90.2 mm       +0.4%
Dispatch              62.2 mm       52.8 mm       -15.1%
Spares                13.0 mm       17.3 mm       +32.9%
Total                 5,907.0 mm    5,651.5 mm    -4.3%
====================  ============  ============  ========

The accumulators, the ingests and the wiring between units are shorter.
The merge and the lane inputs are longer; both hold groups that release
3.0 gates (the merge's output and skid groups, each lane's beat
registers), and the cause was not traced further. The clock tree counts
the tree builder's nets and the SRAM clock buffers' wires.


6 Closure and Sign-off
======================

The closure run, ``make signoff SIGNOFF_FLAGS=--record`` from a clean
checkout of commit ccbcbf7 with an empty build folder, took 88
minutes and ended with

.. code-block:: text

   SIGNOFF FAIL coadd (not signed off): 28 passed; failed: goals; not applicable: lock, frozen, rebuilt, levels, record
   FAIL  goals        9 of 10 items passed, 0 s
           fail setup_slack_ns: 0.69228 (at least 0.75)
   PASS  drc          3 of 3 items passed, 4522 s

Its layout is that of run R4 up to the finish stage, with the ECO stage of
section 4.3. The figures of releases 2.1 and 3.0 are listed below, slack
from sign-off with its own extraction, 5% OCV and the specification's
uncertainty, the clock and SRAM figures from ``scripts/measure_clocks.tcl``
on the flow's extraction.

==================================  ===================  ===================
Figure                              Release 2.1          Release 3.0
==================================  ===================  ===================
Setup, slow, func                   +0.750 ns            +0.692 ns
Setup, fast, func                   +2.290 ns            +2.308 ns
Setup, slow, shift                  +2.554 ns            +1.837 ns
Setup, fast, shift                  +5.843 ns            +5.568 ns
Hold, fast, func and shift          +0.083 ns            +0.071 ns
Hold, slow, func and shift          +0.255 ns            +0.203 ns
``clk`` skew, slow and fast         0.704, 0.460 ns      0.378, 0.231 ns
``clk`` mean insertion, slow, fast  2.035, 0.950 ns      2.087, 0.940 ns
``aclk`` mean insertion, slow       0.615 ns             0.581 ns
Port skew                           0.279 ns             0.135 ns
SRAM clock advance, slow            0.621 to 1.045 ns    0.742 to 1.030 ns
SRAM input hold, slow and fast      +0.269, +0.086 ns    +0.216, +0.119 ns
Power on the workload               99.79 mW             81.31 mW
Wire length                         5.9166 m             5.6515 m
Utilization, routed                 62.80%               62.88%
Static IR drop                      0.07%                0.12%
DRC, LVS, router markers            0, clean, 0          0, clean, 0
Synthesized cells                   71,416               70,483
Placed cells (no fill)              86,093               86,393
==================================  ===================  ===================

Six figures are worse. Setup at slow in func mode is 0.058 ns below
release 2.1's: the reads of lane 2's accumulator SRAM into its capture
registers lead, since the SRAM is clocked 0.97 ns before the mean and its
capture registers behind their gate 0.09 ns before it (section 4.3), where
release 2.1's worst path was change 2's flag net. Setup in shift mode is
0.72 ns below release 2.1's on the path from the bridge's address register
(``aclk``) into the register block's read data (``clk``), which a maximum
delay of 7.692 ns bounds in both modes: its decode passes six ``buf_1``
repair buffers (1.9 ns), and the cause of the longer path was not traced
further. Hold at fast (0.012 ns lower) and at slow (0.052 ns lower) stay
above the goal, since the ECO stage now repairs only what sign-off needs
(section 4.3). The mean insertion at slow is 0.052 ns longer, with the
SRAM clock buffers at their taps and the tree builder's tree on the gated
design. The static IR drop rose from 0.07% to 0.12% with less power in
all; its cause was not traced, and it stays far under the 3% limit. The
power by kind is compared in section 3 and the wire by unit in section 5.

The ten worst endpoints of each mode at slow (setup) and fast (hold), on
sign-off's parasitics (``scripts/worst_paths.tcl``), are listed below.

.. code-block:: text

   func mode, slow corner, setup, parasitics slow_1p08V_125C.spef
    slack ns  startpoint                                       endpoint
      0.6828  g_lane[2].u_lane.u_accum.u_sums.g_512x64.u_macro/A_DOUT[35] g_lane[2].u_lane.u_accum.taken[23]$_DFF_P_/D
      0.6841  g_lane[2].u_lane.u_accum.u_sums.g_512x64.u_macro/A_DOUT[32] g_lane[2].u_lane.u_accum.taken[20]$_DFF_P_/D
      0.6883  g_lane[2].u_lane.u_accum.u_sums.g_512x64.u_macro/A_DOUT[36] g_lane[2].u_lane.u_accum.taken[24]$_DFF_P_/D
      0.7012  g_lane[0].u_lane.u_accum.u_sums.g_512x64.u_macro/A_DOUT[38] g_lane[0].u_lane.u_accum.taken[26]$_DFF_P_/D
      0.7096  g_lane[0].u_lane.u_accum.u_sums.g_512x64.u_macro/A_DOUT[33] g_lane[0].u_lane.u_accum.taken[21]$_DFF_P_/D
      0.7096  g_lane[2].u_lane.u_accum.u_sums.g_512x64.u_macro/A_DOUT[7] g_lane[2].u_lane.u_accum.taken[7]$_DFF_P_/D
      0.7151  g_lane[2].u_lane.u_accum.u_sums.g_512x64.u_macro/A_DOUT[33] g_lane[2].u_lane.u_accum.taken[21]$_DFF_P_/D
      0.7182  g_lane[2].u_lane.u_accum.u_sums.g_512x64.u_macro/A_DOUT[40] g_lane[2].u_lane.u_accum.taken[28]$_DFF_P_/D
      0.7211  g_lane[2].u_lane.u_accum.u_sums.g_512x64.u_macro/A_DOUT[38] g_lane[2].u_lane.u_accum.taken[26]$_DFF_P_/D
      0.7213  g_lane[2].u_lane.u_accum.u_sums.g_512x64.u_macro/A_DOUT[37] g_lane[2].u_lane.u_accum.taken[25]$_DFF_P_/D

   func mode, fast corner, hold, parasitics fast_1p32V_m40C.spef
    slack ns  startpoint                                       endpoint
      0.0706  g_lane[0].u_lane.u_outbuf.g_entry[3].data[26]$_DFF_P_/Q g_lane[1].u_lane.u_peak_fit.left_q[13]$_DFFE_PP_/SCD
      0.0733  g_lane[2].u_lane.u_accum.taken[33]$_DFF_P_/Q     g_lane[2].u_lane.u_peak_fit.quotient_q[2]$_DFFE_PP_/SCD
      0.0747  g_lane[2].u_lane.u_accum.taken[35]$_DFF_P_/Q     g_lane[2].u_lane.u_peak_fit.reg_shift[5]$_DFFE_PN0P_/SCD
      0.0778  g_lane[2].u_lane.u_interp.prod_carry[201]$_DFF_P_/Q g_lane[2].u_lane.u_peak_fit.reg_shift[1]$_DFFE_PN0P_/SCD
      0.0778  g_lane[2].u_lane.u_spike.value[0]$_DFF_P_/Q      g_lane[2].u_lane.u_ctrl.reg_run$_DFFE_PN0P_/SCD
      0.0782  g_lane[1].u_lane.u_correlator.g_lag[1].u_lag.acc[8]$_SDFF_PP0_/Q g_lane[1].u_lane.u_correlator.window_q[0][3]$_DFF_P_/SCD
      0.0806  g_lane[0].u_lane.u_ctrl.d_threshold[27]$_DFFE_PN0P_/Q g_lane[1].u_lane.u_peak_fit.right_q[13]$_DFFE_PP_/SCD
      0.0841  g_lane[2].u_lane.u_accum.taken[28]$_DFF_P_/Q     g_lane[2].u_lane.u_peak_fit.reg_shift[8]$_DFFE_PN0P_/SCD
      0.0846  g_lane[2].u_lane.u_ctrl.rx_bank[1]$_DFFE_PN0P_/Q g_lane[2].u_lane.u_correlator.ref_q[2][5]$_DFF_P_/SCD
      0.0860  g_lane[2].u_lane.u_ingest.win_waddr_q[1]$_DFF_PN0_/Q g_lane[2].u_lane.u_interp.word[2]$_DFF_P_/SCD

   shift mode, slow corner, setup, parasitics slow_1p08V_125C.spef
    slack ns  startpoint                                       endpoint
      1.8355  u_axi.hold_addr_q[4]$_DFFE_PP_/Q                 u_regs.local_rdata_q[22]$_DFF_PN0_/D
      1.8567  u_axi.hold_addr_q[4]$_DFFE_PP_/Q                 u_regs.local_rdata_q[23]$_DFF_PN0_/D
      1.8573  u_axi.hold_addr_q[4]$_DFFE_PP_/Q                 u_regs.local_rdata_q[24]$_DFF_PN0_/D
      1.8741  u_axi.hold_addr_q[4]$_DFFE_PP_/Q                 u_regs.local_rdata_q[25]$_DFF_PN0_/D
      1.8789  u_axi.hold_addr_q[4]$_DFFE_PP_/Q                 u_regs.local_rdata_q[26]$_DFF_PN0_/D
      1.8790  u_axi.hold_addr_q[4]$_DFFE_PP_/Q                 u_regs.local_rdata_q[20]$_DFF_PN0_/D
      1.8813  u_axi.hold_addr_q[4]$_DFFE_PP_/Q                 u_regs.local_rdata_q[21]$_DFF_PN0_/D
      1.8950  u_axi.hold_addr_q[4]$_DFFE_PP_/Q                 u_regs.local_rdata_q[19]$_DFF_PN0_/D
      1.9246  u_axi.hold_wstrb_q[0]$_DFFE_PP_/Q                u_regs.count_overruns_q[30]$_DFF_PN0_/D
      1.9387  u_axi.hold_wstrb_q[0]$_DFFE_PP_/Q                u_regs.count_truncated_q[29]$_DFF_PN0_/D

   shift mode, fast corner, hold, parasitics fast_1p32V_m40C.spef
    slack ns  startpoint                                       endpoint
      0.0705  g_lane[0].u_lane.u_outbuf.g_entry[3].data[26]$_DFF_P_/Q g_lane[1].u_lane.u_peak_fit.left_q[13]$_DFFE_PP_/SCD
      0.0733  g_lane[2].u_lane.u_accum.taken[33]$_DFF_P_/Q     g_lane[2].u_lane.u_peak_fit.quotient_q[2]$_DFFE_PP_/SCD
      0.0747  g_lane[2].u_lane.u_accum.taken[35]$_DFF_P_/Q     g_lane[2].u_lane.u_peak_fit.reg_shift[5]$_DFFE_PN0P_/SCD
      0.0778  g_lane[2].u_lane.u_interp.prod_carry[201]$_DFF_P_/Q g_lane[2].u_lane.u_peak_fit.reg_shift[1]$_DFFE_PN0P_/SCD
      0.0778  g_lane[2].u_lane.u_spike.value[0]$_DFF_P_/Q      g_lane[2].u_lane.u_ctrl.reg_run$_DFFE_PN0P_/SCD
      0.0782  g_lane[1].u_lane.u_correlator.g_lag[1].u_lag.acc[8]$_SDFF_PP0_/Q g_lane[1].u_lane.u_correlator.window_q[0][3]$_DFF_P_/SCD
      0.0806  g_lane[0].u_lane.u_ctrl.d_threshold[27]$_DFFE_PN0P_/Q g_lane[1].u_lane.u_peak_fit.right_q[13]$_DFFE_PP_/SCD
      0.0841  g_lane[2].u_lane.u_accum.taken[28]$_DFF_P_/Q     g_lane[2].u_lane.u_peak_fit.reg_shift[8]$_DFFE_PN0P_/SCD
      0.0846  g_lane[2].u_lane.u_ctrl.rx_bank[1]$_DFFE_PN0P_/Q g_lane[2].u_lane.u_correlator.ref_q[2][5]$_DFF_P_/SCD
      0.0860  g_lane[2].u_lane.u_ingest.win_waddr_q[1]$_DFF_PN0_/Q g_lane[2].u_lane.u_interp.word[2]$_DFF_P_/SCD

The hold at fast of every SRAM input and of every scan link between
registers behind different gates, or between a gate and the free clock,
is listed by ``scripts/hold_links.tcl`` on sign-off's parasitics
(``runs/release3_hold_links.txt`` holds the first rows). The SRAM inputs
sign off at +0.114 ns or more, the worst at lane 2's pong ingest SRAM's
write data, whose registers are gated. Of 9,831 scan links, 1,806 run
between two gates, 292 from a gate to the free clock, 291 from the free
clock to a gate and 16 from a scan input; the worst of them, +0.0705 ns
from lane 0's output buffer into lane 1's peak fit, is the block's worst
hold. The scan inputs' first links sign off at +0.235 ns or more.

The project's own checks printed:

.. code-block:: text

   rules: PASS
   clocks: FAIL, 2 targets missed
   clocks: measured, every target met
   xstate: PASS, 12 control outputs known in all 561 samples after reset
   xstate: netlist: PASS, 11 control outputs known in all 561 samples after reset
   xstate: netlist: 86 spare flops (spare_*) in the run, reset with their domain, outputs open
   scan: PASS, 16 chains shifted 777 edges
   scan: 86 spare flops (spare_*) in the netlist, on no chain, not shifted
   floorplan check passed
   equiv: build/coadd/eco/coadd.v: equivalent

The clock figures failed at slow on the skew (0.378 ns) and on one
upper-tree net (``clknet_leaf_1_clk``, 0.304 pF) and met every target at
fast. The floorplan check passed with 62.88% utilization, the lane column
shares at 99.98%, 99.97% and 99.91% on the final layout (99.89%, 99.97%
and 99.84% placed), the SRAMs in place and the 86 spare clusters within
146.7 um of every row site. The proof against release 2.1's synthesis
found the final netlist equivalent.

7 Runs
======

The runs that decided release 3.0 are listed below, failed ones too. The
runs of the previous work (the power analysis, the three designed trees and
the density trials) are in sections 2 to 5.

==========================  ==========================================================
Run                         Result
==========================  ==========================================================
Closure run of the tree     ``make signoff SIGNOFF_FLAGS=--record`` from a clean
builder's layout            checkout of commit 750b471 with an empty build folder:
                            every check of the design passed (drc alone took 72
                            minutes beside the runs below), and goals failed on
                            setup (+0.60471 ns against 0.75) and hold (+0.04448 ns
                            against 0.06). Its DEF equals the one that the earlier
                            work signed off with these figures
Flow runs R1 to R5          Section 4.3: each from the placement or clock stage to
                            the ECO stage, 7 to 9 minutes on 8 threads, judged on
                            the flow's extraction and ``measure_clocks.tcl``. R4
                            was taken
Gate balance trial          Section 4.3: at the clock stage every gate lay within
                            -0.04 to +0.07 ns of the free mean, so the step changed
                            nothing and was dropped
Sign-off of R4              The checks up to drc on R4's build, on 8 cores beside
                            other runs: every check that finished passed. It was
                            stopped for the closure run of R4
Closure run of commit       ``make signoff SIGNOFF_FLAGS=--record`` from a clean
8cf77f4 (R4)                checkout: its layout is R4's byte for byte, every check
                            of the design up to drc passed, and sign-off's
                            parasitics gave setup +0.684 ns and hold +0.129 ns at
                            fast in both modes. The floorplan check, run by hand on
                            its final database and in CI, failed on utilization
                            (63.20%). It was stopped during drc for the ECO change
                            of section 4.3
ECO hold trials             Section 4.3: on R4's finished layout, the ECO stage
                            alone with the hold target at +0.07 ns, with a port gap
                            for every port or the outputs only, and with the port
                            buffers made delay cells; the last was taken
Release 2.0 rebuilt         ``make eco`` at commit fb436df: routed wire 5,907.0 mm,
                            as released. Its abstract was written for the
                            comparison with release 3.0's (Integration Notes,
                            section 16.2)
Closure run of release 3.0  ``make signoff SIGNOFF_FLAGS=--record`` from a clean
                            checkout of commit ccbcbf7 with an empty build folder,
                            88 minutes (drc 75 of them): ``SIGNOFF FAIL coadd``
                            on goals (setup +0.692 ns), every other check passed;
                            own checks passed but the clock figures at slow
                            (section 6)
CI in a clean clone         ``.ci/run`` with an empty HOME on commit aab3b59 (the
                            closure commit with the extra bench and records),
                            beside nothing else: ``10 passed, 0 failed`` in 23
                            minutes, the bench step 826 s of it; again on commit
                            265066d (records and documents added): ``10 passed,
                            0 failed`` in 19 minutes. The same on commit 11b8a22
                            had failed on the floorplan check (63.20%), which led
                            to the ECO change
==========================  ==========================================================

8 What Was Not Checked, and Weaknesses
======================================

* The release run (``signoff run --release``) was not made, since release
  3.0 is not signed off.
* The plan's designed upper tree is not in the release; its three attempts
  are recorded in section 4.1 with their scripts at commit 2ac55bb and were
  not rebuilt.
* The causes of the longer merge and lane-input wiring (section 5), of the
  longer ``aclk``-to-``clk`` path in the register block and of the higher
  static IR drop (section 6) were not traced beyond the paths and figures
  given.
* The power estimate of the designed tree (1.0 mW) was not measured, since
  the tree was not built.
* No chip flow has read the views. The port-arc comparison keeps, of each
  table, only the value at the first index point and the largest value, so
  a change inside a table that moves neither passes unseen.
* The flow's timer reads port paths with both corners loaded and a port
  reference pin that differs from sign-off's. The scan inputs (0.11 ns) and
  the outputs (0.023 ns) were measured and are repaired with a margin; the
  other inputs, which sign off above +0.07 ns at fast, were not given one.
* Glitch power is left out of the power figures, since sign-off's activity
  comes from a simulation without cell delays.
* A two-state simulation applies an asynchronous reset to a gated register
  only at a falling reset edge, so the two configuration registers with
  reset values other than 0 stay ungated (section 3); the four-state run
  covers the others.
* Two control mutants survive every bench. Survivor 90 (the register
  block's counter gate enable stuck at 1) clocks the event counters in
  cycles where each adds 0, and survivor 107 (lane 2's ``drain_go`` inverted
  in the logic of ``pass_shift_q``) gives the pass shift 0 instead of the
  last shift between passes, which no reader uses. Neither changes an
  output with ``scan_en`` low, by reading the RTL; the proofs ended
  undecided. Survivor 110 is caught by the extra bench
  ``tests/bridge_hold_tb.sv``, added after the closure run: with it the
  mutants check on the same RTL gave 30 of 30 and 18 of 20 (the main bench
  alone: 28 and 15).
* The closure run's sign-off configuration did not yet hold that bench; the
  bench and the mutants check with it ran on their own (``signoff run
  --only mutants``), in a separate build.
