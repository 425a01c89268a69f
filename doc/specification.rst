.. ============================================================================
.. specification.rst : specification, floorplan and clocking of coadd
.. ============================================================================

==============================
Stonefish-COADD Specification
==============================

Stonefish-COADD (``coadd``) is the interferogram coadder of one spectral band
of a geostationary infrared sounder's onboard processor. For each pixel it
finds the zero path difference (ZPD) by correlation against a reference,
shifts the interferogram onto the reference grid, replaces spikes, and sums
the interferograms of 1 to 16 pixels of a super-pixel into one bin. The chip
holds two instances, one per band, with the front-end decimator and the
downlink formatter south of each.

The block is built on IHP SG13G2 and closed at 130 MHz at the slow corner
(1.08 V, 125 °C). It is implemented flat as one level. Port behaviour,
registers and numerics are specified in the Stonefish-COADD Interface
Description, and the signals between units in the Stonefish-COADD
Microarchitecture. Figures below are for ``LANES`` = 3 unless stated. No
synthesis or layout run has been made yet, so every cell, area and timing
figure here is a plan estimate.

1 Design
========

1.1 Data flow
-------------

Interferograms arrive on a valid-only stream of four samples per beat.
Dispatch gives them to the lanes in turn. Each lane first registers an
interferogram (stage A) by correlating a 144-sample window around the nominal
ZPD against the reference and fitting the peak to 1/16 sample. It then coadds
it (stage B) by interpolating the interferogram onto the reference grid,
testing it for spikes against the bin's running mean and adding it to the
bin's 32-bit sums. A closed bin leaves through the merge as a header and 256
beats of four sums.

Ingest writes into a ping-pong buffer pair while the other buffer of the pair
is read by stage B, and the lanes take interferograms in round-robin order.
Both follow the multi-engine SM4 security module with ping-pong FIFOs for
SATA solid state disks by Fan et al., in the sections on the module's
structure and its data flow and state machine (Figs. 2 to 4).

1.2 Size
--------

The number of lanes is the sizing parameter ``LANES``, planned 3 and accepted
from 2 to 4. Its effect on size and rate is listed below.

=========  ========  =====  =========  ==============  ===============
``LANES``  Cells     SRAMs  SRAM area  Start spacing   Status
=========  ========  =====  =========  ==============  ===============
2          78,000    9      0.867 mm2  640 cycles      accepted
3          115,000   13     1.254 mm2  427 cycles      planned
4          152,000   17     1.641 mm2  320 cycles      only if the first
                                                       synthesis fits
=========  ========  =====  =========  ==============  ===============

One sign-off level on this kit takes about 150,000 synthesized cells. Four
lanes at the budget of section 2 exceed that, so four lanes are built flat
only if the first synthesis puts them within it.

2 Units
=======

The units are listed below in the order that data passes through them. The
cell figures are the budget for the first synthesis and are measured there by
unit.

====================  ==========================  ===========  =======
Unit                  Module                      Copies       Cells
====================  ==========================  ===========  =======
Dispatch              ``coadd_dispatch``          1            800
Ingest                ``lane_ingest``             per lane     1,500
Memory interface      ``sram_1p`` and registers   per lane     1,500
Correlator            ``lane_correlator``,        per lane     8,500
                      ``lag_unit`` (4)
Peak fit              ``lane_peak_fit``           per lane     2,500
Interpolator          ``lane_interp``             per lane     13,500
Spike test            ``lane_spike``              per lane     3,500
Accumulator           ``lane_accum``              per lane     2,500
Lane control          ``lane_ctrl``,              per lane     3,500
                      ``lane_outbuf``
Reference             ``coadd_reference``         1            800
Merge                 ``coadd_merge``             1            1,200
Registers             ``coadd_regs``,             1            1,200
                      ``coadd_axi``
====================  ==========================  ===========  =======

A lane (``coadd_lane``) comes to 37,000 cells and the shared units to 4,000,
so three lanes total 115,000. The interpolator, with its eight 16x16
multipliers, is the largest unit. SRAMs, clock gates and synchronizers are instantiated only
through the wrappers ``sram_1p``, ``clock_gate``, ``sync_2ff`` and
``reset_sync``.

3 Operation
===========

3.1 Input and dispatch
----------------------

The input pins are registered beside the pins at the south-west and carried
east to the lanes through one more register stage. Dispatch counts beats,
frames interferograms by ``in_start`` and gives taken interferogram n to lane
n mod ``LANES``. Each lane sees its own start and beat strobes and the shared
beat data, tag and direction. Starts are taken only while ``CONTROL.ENABLE``
is set. The input format and the front end's contract are in the Interface
Description, section 2.

3.2 Registration (stage A)
--------------------------

Each beat of a taken interferogram is written into the lane's free
256x64 buffer. The 36 beats that hold samples Z-72 to Z+71 are also written
into the 64x64 window memory in the same cycle, where Z is ``ZPD_NOMINAL`` as
sampled at the interferogram's start.

Registration starts when the window's last beat is written. Four lag units
compute the 17 correlation lags in five passes of 128 products, each
accumulating exactly in 40 bits. The passes are listed below.

====  ========================  ===============
Pass  Lags (units 0 to 3)       Active units
====  ========================  ===============
0     -8, -7, -6, -5            4
1     -4, -3, -2, -1            4
2     0, 1, 2, 3                4
3     4, 5, 6, 7                4
4     8                         1 (unit 0)
====  ========================  ===============

The reference memory is shared. It is read in a four-slot schedule, and lane
k reads one word of four samples in slot k, which is one sample per cycle.
A pass takes 137 cycles, which are 128 products, up to 3 cycles waiting for
the lane's slot, 4 of reference latency and 2 of multiplier pipeline. The peak search
over 17 lags and the three-point fit take about 25 cycles more. Registration
therefore ends about 710 cycles after the window's last beat. The numerics of
the correlation, peak and fraction are in the Interface Description, section
3.1.

3.3 Coadding (stage B)
----------------------

A stage B pass starts when the interferogram's registration has ended, its
beat 255 has arrived, and the previous pass of the lane has finished. It reads
the buffer one word every four cycles and processes one sample per cycle:

#. The interpolator forms each output sample from eight input samples and the
   phase's coefficients (section 9).
#. From a bin's second added pixel on, the spike test compares the sample with
   the bin's running mean and replaces it by the mean when the difference
   exceeds ``SPIKE_THRESHOLD``.
#. The accumulator adds the sample to its 32-bit sum, or writes it when the
   pixel is the bin's first.

Word w of the 512x64 accumulator holds the sums of samples 2w and 2w+1. The
word is read in an even cycle and written in an odd cycle, so the single port
gives one sample per cycle. A pass takes 1,024 cycles and about 20 of
pipeline, 1,044 in all. Each 16x16 multiply is split into two register stages
(partial products and reduction, then carry-propagate and accumulate), in the
way that the RSA core's adder is split by registers in *SoC Design Based on
RISC-V and a Cryptographic Coprocessor*, section 2.2.

3.4 Bins
--------

A lane coadds its own interferograms into bins, in start order. Every start
of the lane takes the next position of the open bin, whether the
interferogram is later added or dropped. A bin opens at a start when no bin is
open, and it samples ``COADD_PIXELS`` at that start. The bin closes when its
position count reaches the sampled size.

The added-pixel count is kept apart from the position. It counts the
interferograms of the bin that reached beat 255, and it serves only as the
divisor of the running mean and as the header's ``PIXELS``. A dropped
interferogram therefore never moves a later interferogram into another bin.

``ZPD_NOMINAL``, ``SPIKE_THRESHOLD`` and ``REF_BANK`` are sampled at each
interferogram's start and carried with it in its buffer descriptor through
registration and stage B. A register write during traffic thus applies from
the next start, and never to part of an interferogram.

The accumulator holds one bin at a time. A lane keeps a flag that the
accumulator holds a closed bin not yet sent. The pass of a bin's first added
pixel writes its samples without addition and, when the flag is set, sends
each word that it reads as the previous bin's result. A lane with no
interferogram in a buffer sends a closed bin in a pass of its own, which reads
and outputs only. The flag is clear after reset, so only bins that were summed
are ever sent.

3.5 Output and merge
--------------------

A bin leaves as a header beat and 256 sum beats. During a sending pass the
lane makes one sum beat every four cycles into its four-beat output buffer.
The merge takes at most one beat per cycle from the lanes in turn and drives
the pins through a skid buffer, so that ``out_ready`` reaches only registers.
Beats of different lanes interleave, and ``out_lane``, ``out_header`` and
``out_last`` identify them.

The interleaving is needed. A bin sent whole would hold the output for
257 x 4 = 1,028 cycles, and three lanes would need 3,084 of every 1,281. With
interleaving three lanes use 771 beats of 1,281, which is 60% of the port. A
full output buffer stalls its lane's stage B as a whole. The packet and the
header are defined in the Interface Description, section 5.

3.6 Reference memory and registers
----------------------------------

The reference memory holds four banks of 64 words, and word 32d+j of a bank
holds samples 4j to 4j+3 of direction d. A register access to it uses a slot
that no lane owns, which is slot 3 with three lanes. With four lanes it
uses the slot of a lane that is not requesting.

The registers live in the core domain. The AXI4-Lite slave runs on ``aclk``
and reaches them through a four-phase request and acknowledge handshake with
two-flop synchronizers. The bridge keeps these rules:

* The holding registers (address, write data and direction on the ``aclk``
  side, read data on the core side) have no reset and load only while the
  handshake is idle. A reset of the other domain can't change them under a
  synchronizer.
* The core raises the acknowledge only while its synchronized request is
  high.
* After its own reset each side waits until the other side's synchronized
  handshake signal is low before it starts.
* The slave ends an access with SLVERR when the synchronized core-reset flag
  is set or rises during it, and answers SLVERR to core addresses while the
  core is in reset. ``ID`` and ``RESET_STATUS`` are on the ``aclk`` side and
  always answer.

3.7 Special cases
-----------------

The cases that leave normal operation are handled as listed below. The
outcome seen at the ports and counters is given in the Interface Description,
sections 2.3, 4.2 and 6.3.

=========================================  ==================================================
Case                                       Handling
=========================================  ==================================================
Start before beat 255 of the previous one  The earlier interferogram is dropped and its
                                           buffer freed. It keeps its bin position
Start with both buffers in use             Dropped at the start. It keeps its position
Window opens while registration runs       Dropped at the window's first beat, so the window
                                           is never overwritten under registration. It keeps
                                           its position
Start with the other direction             The open bin closes and the start opens a new one
``CONTROL.FLUSH`` written                  Defined in start order. Each lane's open bin
                                           closes after every interferogram that started
                                           before the write has been added or dropped. Later
                                           starts open a new bin. The closed bin is sent by
                                           the next first pixel, or by a sending pass of its
                                           own when the lane is idle
``COADD_PIXELS`` written                   Sampled at each bin's first start, so it applies
                                           from the next bin
Other settings written                     ``ZPD_NOMINAL``, ``SPIKE_THRESHOLD`` and
                                           ``REF_BANK`` are sampled at each interferogram's
                                           start and carried with it
``ZPD_NOMINAL`` lowered under traffic      The lane's next window opens earlier by the change
                                           divided by 4, once. With two lanes a decrease of
                                           more than 600 samples can drop one interferogram
                                           per lane as an overrun (section 4.3)
``out_ready`` low beyond the contract      Stage B slows. Later interferograms may be dropped
                                           as overruns and counted. Nothing hangs
Core reset                                 The reference memory is undefined afterwards.
                                           Software loads it again before setting
                                           ``CONTROL.ENABLE`` (section 5.2)
``CONTROL.ENABLE`` cleared                 The interferogram in reception completes. Later
                                           starts and their beats are ignored
=========================================  ==================================================

4 Throughput and Margins
========================

4.1 Lane period and start spacing
---------------------------------

A lane retires one interferogram per 1,280 cycles. A stage B pass takes
1,044 cycles, so 1,280 - 1,044 = 236 cycles of each lane period are spare,
and these absorb output stalls. Registration overlaps stage B on the other
buffer and stays out of the lane period. With the lanes taking starts in
turn, consecutive starts must be at least S = ceil(1,280 / ``LANES``) cycles
apart. The resulting rates are listed below.

=====================================  =========  =========  =========
Figure                                 2 lanes    3 lanes    4 lanes
=====================================  =========  =========  =========
Start spacing S                        640        427        320
Lane period ``LANES`` x S              1,280      1,281      1,280
Interferograms per second at 130 MHz   203,125    304,450    406,250
Input port use, 256 / S                40%        60%        80%
Output port use, one pixel per bin     40%        60%        80%
=====================================  =========  =========  =========

The sustained workload run measures the interval between retired
interferograms, from the first retired to the last, divided by one less than
their number. Its goal is 427 cycles with three lanes.

4.2 Registration
----------------

Registration is planned at about 710 cycles from the window's last beat
(section 3.2). The specification's limit is 900 cycles, and it is the figure
that the workload run reports as the longest registration. Registration must
end before the lane's next window opens and early enough that stage B frees
the buffer in time. Both bounds are derived in section 4.3 and compared below.

============================================  =======  =======  =======
Bound on registration (cycles)                2 lanes  3 lanes  4 lanes
============================================  =======  =======  =======
Window reuse, (``LANES`` - 1) S + 220         860      1,074    1,180
Buffer reuse, (2 ``LANES`` - 1) S - 1,044     876      1,091    1,196
Buffer reuse less the contract's stall        710      855      960
Planned                                       710      710      710
============================================  =======  =======  =======

The 900-cycle limit lies inside both hard bounds for three and four lanes,
with 174 cycles to the window bound at three lanes. With two lanes the window
bound of 860 cycles is the tighter limit. The formatter contract of section
4.4 assumes the planned 710 cycles. With three lanes it still holds up to 855,
while with two lanes it has no slack, and every cycle of registration above
710 comes off the two-lane allowance. A registration that overruns a bound is
never silent, because the window-open and buffer checks drop the next
interferogram and count an overrun.

4.3 Window and buffer reuse
---------------------------

Let b = (Z-72)/4 be the window's first beat, so that its last beat is b+35.
The window and buffer bounds follow from the input contract:

* Interferogram n may be spread up to the next start. Its last window beat
  then comes at most S - 1 - (255 - b - 35) = S - 221 + b cycles after its
  start, since each later beat needs a cycle of its own.
* The lane's next start comes at least ``LANES`` x S cycles after n's start,
  and its window opens at beat b, so no earlier than ``LANES`` x S + b.
* The window is therefore free for (``LANES`` - 1) S + 220 cycles between
  its last write for n and its first write for the lane's next interferogram.
* The buffer of n is written again by the lane's second start after n,
  2 ``LANES`` x S cycles after n's start. Its last beat may arrive S - 1 cycles
  after the start, and the window's last beat is no later than that. Stage B
  thus starts at most S - 1 + R after n's start, where R is the registration
  time, since the lane's previous pass has ended by then under the contract.
  The pass must end by 2 ``LANES`` x S, which leaves
  (2 ``LANES`` - 1) S - R - 1,044 cycles of stall with a cycle to spare.

The figures hold for a constant ``ZPD_NOMINAL``. Lowering it by D samples
between two interferograms of a lane shortens the window bound once by D/4.
With three or four lanes the bound stays above 710 for any D up to 880. With
two lanes it falls below 710 for D above 600, and the next interferogram of
the lane may be dropped as an overrun.

The bench reports the longest time that each buffer and window is held, so
that these margins are measured and not only derived.

4.4 Formatter acceptance contract
---------------------------------

Each pass may be stalled by the output for at most the smaller of the buffer
bound and the lane's spare time:

   stall = min((2 ``LANES`` - 1) S - 710 - 1,044, 1,280 - 1,044)

The terms are listed below.

=========================================  =======  =======  =======
Term (cycles)                              2 lanes  3 lanes  4 lanes
=========================================  =======  =======  =======
Buffer bound, (2 ``LANES`` - 1) S - 1,754  166      381      486
Lane spare time, 1,280 - 1,044             236      236      236
Contract, per pass                         166      236      236
=========================================  =======  =======  =======

The contract must hold when the stall is repeated in every pass. A single
stall up to the buffer bound (381 cycles with three lanes) is absorbed once.
Repeated in every pass it would make each pass take 1,044 + 381 = 1,425
cycles against a lane period of 1,281, so stage B would lose 144 cycles per
interferogram and overrun within a few lane periods. The per-pass bound is
therefore 236 cycles with three or four lanes and 166 with two. At the pins
this is stated as ``out_ready`` low for at most 236 cycles in any window of
1,281 cycles (166 in 1,280 with two lanes). The four-beat lane buffers absorb
about 16 more cycles, which the contract leaves as margin.

5 Clocks, Resets and Modes
==========================

5.1 Clocks
----------

The block has two clocks, listed below. Uncertainty is 230 ps for setup and
50 ps for hold, in both modes.

========  ========  =======================  ==========  ========================
Clock     Port      Functional               Scan shift  Registers
========  ========  =======================  ==========  ========================
``clk``   ``clk``   7.692 ns (130 MHz)       40 ns       Core, chains 0 to 14
``aclk``  ``aclk``  15.384 ns (65 MHz),      40 ns       AXI slave and the
                    asynchronous to ``clk``              ``aclk`` side of the
                                                         bridge, chain 15
========  ========  =======================  ==========  ========================

The two clocks are asynchronous. The only paths between them are the bridge's
synchronizer inputs and holding registers, and the core-reset flag. Those
paths are limited to one ``clk`` period (7.692 ns, without clock latency),
because the holding registers must settle before the request or acknowledge
has passed the two-flop synchronizer. Hold is not checked on them, since the
receiving side never samples the data while it changes. No other exception
crosses the domains.

5.2 Resets
----------

Each reset is asserted asynchronously and released through a ``reset_sync``
in its own domain. What a reset of one domain alone does is listed below.

============  ==================================  ================================
Reset         Clears                              Keeps
============  ==================================  ================================
``rst_n``     Every core register, buffer and     The ``aclk`` side, which records
              bin state, counter, lane pipeline   the reset in ``RESET_STATUS``.
              and output buffer, and the core     SRAM contents are not cleared,
              side of the bridge                  and the reference memory is
                                                  undefined
``aresetn``   The AXI slave, the ``aclk`` side    The core, its registers and the
              of the bridge and ``RESET_STATUS``  traffic, which runs on
============  ==================================  ================================

Both resets have a minimum length of 8 ``aclk`` periods (123 ns, which is 16
``clk`` periods), with both clocks running. The length is set by the longest
core access, a read of the reference memory, followed from the core
synchronizer back to the ``aclk`` side. Its steps are listed below for two or
three lanes, where a slot is kept free for the bus.

================================================  ========  =========
Step                                              ``clk``   ns
================================================  ========  =========
Request through the core synchronizer             2         15.4
Decode                                            1         7.7
Wait for the free reference slot                  3         23.1
Reference latency                                 4         30.8
Read data register                                1         7.7
Acknowledge register                              1         7.7
Acknowledge through the ``aclk`` synchronizer     4         30.8
Total                                             16        123.1
================================================  ========  =========

A reset of that length covers the two-flop synchronizers on both sides. A
core reset is seen by the ``aclk`` side within 3 ``aclk`` periods, so an
access in flight ends with SLVERR. A register reset outlasts any access that
the core had begun, so that access has completed and its acknowledge has
crossed back before the ``aclk`` side is released. The wait rule of section
3.6 then returns the bridge to idle. The outcome of a transfer cut by either
reset is given in the Interface Description, section 7.

The core reset is asynchronous to the SRAM clocks. It can change a
reference-memory select, write enable or address inside the macro's setup or
hold window and so write an arbitrary word. The reference memory is therefore
undefined after every core reset, and software must load it again before it
sets ``CONTROL.ENABLE``. The other SRAMs need no reload, because they are
written before they are read. An RTL simulation cannot show this corruption,
so the rule stays documented. The bench's reference model invalidates the
reference memory at every core reset and the bench reloads it.

5.3 Modes
---------

The block has two modes, listed below.

=========  =============  ===========  ===============================
Mode       ``test_mode``  ``scan_en``  Clocks
=========  =============  ===========  ===============================
``func``   0              0            ``clk`` 130 MHz, ``aclk`` 65 MHz
``shift``  1              1            Both at 25 MHz
=========  =============  ===========  ===============================

With ``test_mode`` high both reset synchronizers pass their pins, so the
tester controls both resets.

5.4 Scan
--------

Full scan uses 16 chains. Chains 0 to 14 are on ``clk`` and balanced in
length, and chain 15 holds the ``aclk`` registers, so no chain crosses a
domain. Scan ports stand in the RTL with outputs tied low until the flow
stitches the chains. SRAMs are not scanned. Their BIST pins are tied
inactive and ``A_DLY`` is tied to 1. Chains are ordered by placement.

5.5 Clock gating
----------------

Idle datapaths are stopped by ``clock_gate`` instances (``sg13g2_slgcp_1``,
test enable on ``scan_en``), which are listed below.

=============================  ==========  ===================================
Gated registers                Per lane    Enabled
=============================  ==========  ===================================
Lag unit                       4           During the unit's passes
Interpolator                   1           During a pass that reads a buffer
Spike and accumulate datapath  1           During a pass
Output buffer                  1           While it holds or takes beats
=============================  ==========  ===================================

That is 7 gates per lane and 21 with three lanes. Each gate stands in the
unit that it stops and drives that unit's leaf buffers, so the wire from the
trunk to each gate is trunk wire (section 8.6).

6 Memories
==========

The SRAMs are the kit's single-port macros, all 784.48 um wide, with signal
pins on Metal2 along one long edge and supply pins on Metal4. They are listed
below.

=============  ===================================  =====  =========  =========  =========
Use            Macro                                Count  Height     Area       Slow read
=============  ===================================  =====  =========  =========  =========
Ping and pong  ``RM_IHPSG13_1P_256x64_c2_bm_bist``  6      118.78 um  0.559 mm2  5.22 ns
Window         ``RM_IHPSG13_1P_64x64_c2_bm_bist``   3      64.36 um   0.151 mm2  5.22 ns
Accumulator    ``RM_IHPSG13_1P_512x64_c2_bm_bist``  3      191.34 um  0.450 mm2  6.48 ns
Reference      ``RM_IHPSG13_1P_256x64_c2_bm_bist``  1      118.78 um  0.093 mm2  5.22 ns
Total                                               13                1.254 mm2
=============  ===================================  =====  =========  =========  =========

The counts are per lane for the first three rows (two, one and one). The
buffers take one write per input beat and one read every four cycles in stage
B. The window takes 36 writes per interferogram and one read every four
cycles in registration. The accumulator takes one read and one write every
two cycles. The reference memory serves one lane word per cycle and the bus
in the free slot.

7 Timing Budgets
================

The period is 7.692 ns, which leaves 7.46 ns after setup uncertainty and
about 7.1 ns after the 5% derate. Logic between registers is kept to about
3.5 to 4.5 ns of slow-corner gates. Port budgets count from the mean clock
arrival at the block's registers. The budgets are listed below.

=====================  ========================================================
Path                   Budget and plan
=====================  ========================================================
Input ports            7.692 - 3.1 - 0.23 = 4.36 ns from pin to the first
                       register, which is placed by the pins
Output ports           7.692 - 4.2 - 0.23 = 3.26 ns from clock to pin, driven
                       from registers by the pins
``out_ready``          3.26 ns from pin into the merge's skid register
AXI4-Lite              15.384 - 7.7 - 0.23 = 7.45 ns each way
Scan ports             40 - 10 - 0.23 = 29.77 ns each way in shift
256x64, 64x64 reads    5.22 x 1.05 = 5.48 ns. Read data goes straight into a
                       register beside the macro, about 1.7 ns to spare
SRAM clocks            Each SRAM clock pin is fed from the trunk by its own
                       buffer, about 1 ns (slow) before its registers' leaves
SRAM input setup       Setup is -0.2 to -0.74 ns, so the early clock costs
                       the input paths about 1 ns of a wide budget
SRAM input hold        0.85 to 1.05 ns at slow, 0.34 to 0.41 ns at fast. The
                       early clock meets it at both corners. Delay cells in
                       the channels (about 1,500) are the fallback
512x64 read            6.48 x 1.05 = 6.80 ns. The early clock gives about
                       1.5 ns in one cycle. The RTL captures the data in the
                       cycle after the read anyway, so a two-cycle exception,
                       proved by a bench assertion, stays available
16x16 multiplies       Two stages (section 3.3)
40-bit accumulate      One 40-bit adder and a multiplexer per stage
Cross-die buses        Registered at both ends, with one more stage where a
                       bus runs over about 1.5 mm
Clock-domain paths     7.692 ns without clock latency (section 5.1)
=====================  ========================================================

The SRAM clock offset is measured at every corner, and SRAM input hold is
reported on every macro pin after routing.

8 Floorplan
===========

8.1 Outline
-----------

The die is a 2:1 rectangle, long side south, fixed at RTL freeze for 62%
utilization, counted as (standard cells + SRAMs) / core without padding,
fill or taps. The outline follows from the estimates:

* Standard cells 1.9 mm2 and SRAMs 1.254 mm2 make 3.154 mm2.
* At 62% the core is 3.154 / 0.62 = 5.09 mm2.
* A 2:1 core of that area is sqrt(5.09 / 2) = 1.595 mm tall and 3.19 mm wide.
* The core is inset 10.08 um from the die edge on every side, which is 24
  Metal5 tracks and 21 sites, so rails and tracks keep the die's grid.

The standard cells then have 5.09 - 1.25 = 3.84 mm2 for 1.9 mm2, or 49%,
which leaves room for padding, buffers and routing. Rows are 3.78 um high,
about 420 of them.

8.2 Lane columns
----------------

The lanes occupy three columns, lane 0 west, lane 1 centre and lane 2 east,
each about 1,060 um wide. Each lane's four SRAMs stand in one stack against
the north core edge, in two pairs that face each other across a pin channel.
The stack is listed below from north to south.

====================  =========  ===========  ==========
Item                  Orient     Pins         Height
====================  =========  ===========  ==========
Accumulator           R0         South        191.34 um
Channel A                                     140 um
Window                MX         North        64.36 um
Ping                  R0         South        118.78 um
Channel B                                     140 um
Pong                  MX         North        118.78 um
Stack                                         about 775 um
====================  =========  ===========  ==========

The reference SRAM stands under lane 1's stack, R0, with its pins facing the
lane logic. Only R0 and MX are used. The strips beside each stack are
(1,060 - 784.48) / 2 = 138 um wide. Lane logic fills each column south of
its stack, about 820 um, and the strips beside it. A lane's 37,000 cells need
about 0.61 mm2, against about 1.3 mm2 of column outside the macros.

Dispatch and the input registers sit at the south-west, the merge and the
output registers at the south-east, and the AXI slave and registers on the
west edge.

8.3 Pin channels
----------------

Each channel holds the launch and capture registers of the two macros that
face it, and carries about 300 nets out through its two ends. Its width is
derived from the horizontal tracks:

* Metal3 has 80 / 0.42 = 190 tracks in 80 um of height.
* Metal5 has 190 tracks there, of which three in four, 142, are free.
* The registers' pins and their own wiring take about a third, which leaves
  about 216.
* About 300 nets at 80% track use need 375 tracks, or 375 / 216 x 80 =
  139 um.

Each channel therefore starts at 140 um and is resized from the first
congestion map.

8.4 Pins
--------

Pins stand only on the south and west edges. The input bus is in the west
part of the south edge and the output bus in the east part, each in its
neighbour's pin order with the samples' or sums' bits interleaved, and the
control pins at the bus's west end. The AXI4-Lite port, clocks, resets and
test pins are on the west edge. The pin order is a committed file, and the
rules and order are stated in the Stonefish-COADD Integration Notes,
section 2.

8.5 Power grid
--------------

Signals route on Metal1 to Metal5. The grid uses Metal1 rails, Metal5 straps
and TopMetal1 straps, the block's supply pins are on TopMetal1, and
TopMetal2 is left to the chip. The grid is listed below.

=============  ===========  ===========================================
Layer          Direction    Use
=============  ===========  ===========================================
Metal1         East-west    Cell rails, one per row boundary
Metal5         East-west    Straps over each SRAM, crossing its Metal4
                            supply pins, at most 1.0 um wide
TopMetal1      North-south  Straps 12 um wide, VDD and VSS alternating
                            25 um apart, each net every 50 um
=============  ===========  ===========================================

Every fourth Metal5 track, counted from the die origin on the 0.42 um grid,
stays free across the block. Reserved tracks are 1.68 um apart. A strap wider
than 0.39 um needs 0.24 um to a reserved wire of 0.20 um, so the free band
between two reserved tracks takes a strap of at most
1.68 - 0.20 - 2 x 0.24 = 1.00 um.

Metal1 rails and Metal5 tracks both run east to west, and a row of 3.78 um is
9 tracks, so one rail in four lies on a reserved track whatever the offset. A
TopVia1 landing on Metal5 is 0.62 um tall and would touch that track. Via
stacks from the rails to TopMetal1 are therefore jogged: Via1 to Via3 on the
rail, a Metal4 pad of up to 0.84 um north or south, and Via4 and TopVia1 in
the middle of the free band. A stack stands at every crossing of a rail with
a TopMetal1 strap of its net, and a CI check counts rails with no stack.

TopMetal1 straps at 24 um of metal in every 50 um give 48% density, inside
the layer's 25% to 70%. The chip feeds them from its TopMetal2 straps, which
cross them east to west, as stated in the Integration Notes, section 5. The
static IR drop is at most 3% on each rail. That limit is the block's share,
measured from its TopMetal1 pins to the cell rails, and the chip's grid above
carries its own share.

8.6 Clock tree and padding
--------------------------

The clocks enter on the west edge. Trunks, from the root to the level above
the leaf buffers, use Metal4 and Metal5 only, at double spacing. Over the
SRAMs only Metal5 is free, so vertical trunk segments run in the strips
beside the stacks. Each SRAM clock pin has its own buffer fed from the trunk,
so that it arrives about 1 ns before the registers' leaves at the slow corner.

Every cell with five or more signal pins gets one site (0.48 um) of padding
on each side. Scan flip-flops have at least five signal pins, so every
flip-flop is padded. Padding is not in the utilization figure, and its area
is measured at the first placement.

9 Interpolation Coefficients
============================

The interpolator's coefficients h(f, t) are generated by
``scripts/gen_coeffs.py``, and its output is included below as generated.
The interpolation that uses them is defined in the Interface Description,
section 3.2.

.. include:: coefficients.rst

10 Verification Plan
====================

The specification and a bit-exact reference model come before the RTL. The
self-checking testbench is written from the specification, independently of
the RTL. It reassembles the output packets by ``out_lane``, checks each
against the model, and runs on the RTL and on the netlists. Its runs are
listed below.

===================  ========================================================
Run                  Stimulus and checks
===================  ========================================================
``+test=workload``   Starts every 427 cycles, ``out_ready`` high. Prints
                     ``FIGURE interferogram_cycles`` (goal 427) and
                     ``FIGURE registration_cycles`` (limit 900), and gives
                     the activity for power
``+test=stall``      ``out_ready`` low 236 cycles in every 1,281, repeated
                     every pass, with no overrun. A single 381-cycle stall,
                     with no overrun. Longer repeated stalls, with overruns
                     counted and every bin accounted for
``+test=spread``     Beats spread up to the next start, ``ZPD_NOMINAL`` 72
                     and 952, and ``ZPD_NOMINAL`` lowered under traffic.
                     Reports the longest buffer and window hold
``+test=truncate``   Truncated interferograms, stray beats and overruns.
                     Later bins keep their positions
``+test=flush``      FLUSH under the workload and when idle. No overrun, no
                     bin that was never summed, start order kept
``+test=direction``  Direction changes close bins
``+test=pixels``     ``COADD_PIXELS`` 1 to 16 and written mid-bin, drops
                     inside bins, spike tests with 1 to 15 pixels added
``+test=peaks``      Peaks at every lag, ties, ends at -8 and +8, zero
                     denominator, every phase, ``REF_BANK`` changes
``+test=axi``        Every register and strobe, unmapped addresses, a read
                     and a write offered together, counters and sticky bits,
                     reference memory access
``+test=resets``     Each reset alone and both, at the minimum length, from
                     a random start, in every cycle of a register and a
                     reference-memory transfer, mid-traffic, and an access
                     in the first cycle after each release. The model
                     invalidates the reference memory at each core reset
===================  ========================================================

The project's own scripts cover what the sign-off command does not measure.
They are listed below.

=================================  ==============================================
Check                              Measures
=================================  ==============================================
Scan shift simulation              A pattern through each of the 16 chains
Four-state simulation              No control output unknown after reset
``scripts/check_floorplan.tcl``    Utilization, keep-outs, pin sides, macro
                                   orientation, chains, routing layers and rails
                                   without a via stack, in CI on the placed design
``scripts/check_rules.tcl``        The manufacturability rules on the routed
                                   block (trunk layers and spacing, padding and
                                   reserved tracks)
Clock report                       Skew, insertion delay, SRAM clock offset and
                                   clock slew at every corner and mode
TopMetal2 count                    Zero block shapes on TopMetal2
=================================  ==============================================

The Stonefish-COADD Design Review Record maps each review finding to the run
that covers it.
