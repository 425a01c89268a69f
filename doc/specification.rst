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

The block is built on IHP SG13G2 and closed at 150 MHz at the slow corner
(1.08 V, 125 °C), so that it serves the specification's 130 MHz and any
core clock from the ``aclk`` rate up to 150 MHz. It is implemented flat as
one level. Port behaviour,
registers and numerics are specified in the Stonefish-COADD Interface
Description, and the signals between units in the Stonefish-COADD
Microarchitecture. Figures below are for ``LANES`` = 3 unless stated.

This is the specification of release 3.0. It holds change 1 (section 11)
and change 2 (section 12) in the RTL, each lane's logic in its own column
(section 8.2), spare cells for metal-only changes (section 8.7), clock
gates on the idle enable registers (section 5.5), SRAM clocks fed from
beside their taps in the clock tree, and a tree balanced on global routes
(section 8.6). The plan's upper clock tree designed for the floorplan was
built in three attempts and is not in the release. Section 13 gives the
power analysis behind the measures.
Releases 2.0 and 2.1 made the same function on another clock structure,
release 2.1 with change 2 on release 2.0's layout on the metal and via
masks alone. Measured figures name
the run that made them, by the title of its record in ``runs/`` or by a bench
run's ``+test`` entry. Figures that name no run are plan estimates, and the
plan's budgets are kept beside the measured figures for comparison.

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

The number of lanes is the sizing parameter ``LANES``, accepted from 2 to 4
and built with 3. The plan budgeted 37,000 cells a lane and 4,000 for the
shared logic. The synthesis of the frozen RTL measures 22,511 cells a lane
(22,485 to 22,544) and 4,160 shared, 71,692 in all with three lanes, which
is 38% under the planned 115,000 (Sign-off Runs, section 1). The figures
for each lane count are listed below, measured for three lanes and scaled
from the measured lane and shared logic for two and four.

=========  ========  ===========  =====  =========  ========  ==================
``LANES``  Planned   Measured or  SRAMs  SRAM area  Start     Status
           cells     cells                          spacing
=========  ========  ===========  =====  =========  ========  ==================
2          78,000    49,182       9      0.868 mm2  640       accepted
3          115,000   71,692       13     1.254 mm2  427       built
4          152,000   94,204       17     1.641 mm2  320       not built, the
                                                              SRAM stacks do not
                                                              fit (below)
=========  ========  ===========  =====  =========  ========  ==================

Four lanes would come nearer the estimate and stay within one sign-off
level (about 150,000 synthesized cells on this kit), but their four SRAM
stacks can't stand side by side along the north edge of a 2:1 core at 62%
utilization. Scaled from the routed three-lane block, four lanes need about
1.85 mm2 of standard cells and 1.64 mm2 of SRAM, a core of about 3.36 by
1.68 mm, while four stacks of 784.48 um and the five strips beside them need
at least 3.49 mm. ``LANES`` therefore stays 3, with 13 SRAMs, and no
function was added or removed to change the cell count.

2 Units
=======

The units are listed below in the order that data passes through them. The
budget is the plan's, per copy. The synthesized cells are per copy in the
first synthesis (First Synthesis (LANES=3), section 1), where the wrappers
count with the unit that holds them.

====================  ==========================  ========  =======  ===========
Unit                  Module                      Copies    Budget   Synthesized
====================  ==========================  ========  =======  ===========
Dispatch              ``coadd_dispatch``          1         800      266
Lane input register   ``coadd_lane``              per lane  (none)   347
Ingest                ``lane_ingest``             per lane  1,500    534
Memory interface      ``sram_1p`` and registers   per lane  1,500    (in Ingest
                                                                     and
                                                                     Accumulator)
Correlator            ``lane_correlator``,        per lane  8,500    6,353
                      ``lag_unit`` (4)
Peak fit              ``lane_peak_fit``           per lane  2,500    1,979
Interpolator          ``lane_interp``             per lane  13,500   9,145
Spike test            ``lane_spike``              per lane  3,500    1,795
Accumulator           ``lane_accum``              per lane  2,500    626
Lane control          ``lane_ctrl``,              per lane  3,500    2,135
                      ``lane_outbuf``
Reference             ``coadd_reference``         1         800      466
Merge                 ``coadd_merge``             1         1,200    1,284
Registers             ``coadd_regs``,             1         1,200    2,082
                      ``coadd_axi``
Top level glue        ``coadd``                   1         (none)   54
====================  ==========================  ========  =======  ===========

The budget gives a lane (``coadd_lane``) 37,000 cells and the shared units
4,000, so three lanes total 115,000. The first synthesis measured 22,914
cells per lane and 4,152 shared, 72,909 in all. The interpolator, with its
eight 16x16 multipliers, is the largest unit in both. SRAMs, clock gates
and synchronizers are instantiated only through the wrappers ``sram_1p``,
``clock_gate``, ``sync_2ff`` and ``reset_sync``.

3 Operation
===========

3.1 Input and dispatch
----------------------

The input pins are registered beside the pins at the south-west and carried
east to the lanes through two more register stages, dispatch's lane register
and each lane's input register. Dispatch counts beats, frames interferograms
by ``in_start`` and gives taken interferogram n to lane n mod ``LANES``. Each
lane sees its own start and beat strobes and the shared beat data, tag and
direction. Starts are taken only while ``CONTROL.ENABLE`` is set. The input
format and the front end's contract are in the Interface Description, section
2.

3.2 Registration (stage A)
--------------------------

Each beat of a taken interferogram is written into the lane's free
256x64 buffer. The 36 beats that hold samples Z-72 to Z+71 are also written
into the 64x64 window memory in the same cycle, where Z is ``ZPD_NOMINAL`` as
sampled at the interferogram's start.

Registration starts two cycles after the window's last beat is written, so
that the correlator's first read never meets that write. Four lag units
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
A pass takes 132 cycles, which are 33 of the lane's slots: 32 for the
reference words and one in which the lag units hand their sums over. The
first pass waits up to 3 cycles for the lane's slot.

Each lag unit reduces the Booth rows of its product to two rows in
carry-save form and registers them. Its 40-bit accumulator adds in four
10-bit segments, and the carry out of each of the lower three is added in
the next cycle. The correlator settles those carries as it hands each sum
to the peak fit, one 10-bit segment per cycle. The peak fit compares each
sum as it arrives, and then forms the fit's operands and divides them 10
bits per cycle, with a non-restoring divider of five steps of four cycles
each.

The workload run reports the longest registration as ``FIGURE
registration_cycles`` 710 cycles, measured at the ports from the window's
last beat to the next header, so it is an upper bound (section 4.2). The
numerics of the correlation, peak and fraction are in the Interface
Description, section 3.1.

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

Word w of the 512x64 accumulator holds the sums of samples 2w and 2w+1.
Reads and writes of the word fall in alternate cycles, so the single port
gives one sample per cycle. The sums of at most 16 pixels fit 20 bits, so
the accumulator adds in 20 bits and stores each sum sign-extended to 32. A
pass takes 1,024 cycles and 16 of pipeline, 1,040 in all without stalls
(``lane_accum``), against 1,044 planned.

The interpolator's multipliers reduce each tap's Booth rows to two rows in
carry-save form, which are registered. The next stage sums the rows of all
eight taps to two, again in carry-save form, and a last stage makes one
carry-propagate add, which rounds and saturates. The multiply is thus split
by registers in the way that the RSA core's adder is split in *SoC Design
Based on RISC-V and a Cryptographic Coprocessor*, section 2.2. The spike
test's mean uses the same form, one reduction stage and one final add.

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
holds samples 4j to 4j+3 of direction d. A register access to it takes the
first slot in which no lane reads, that is any slot whose lane's request is
low. With three lanes slot 3 is always such a slot.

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
  rises during it. A core access taken while the flag is set waits up to 4
  ``aclk`` cycles for the flag to clear, and ends with SLVERR if it does
  not. As a result an access that arrives after the release of ``rst_n``
  completes normally, and one that arrives in the last 4 ``aclk`` cycles of
  the reset ends with SLVERR or waits for the release and completes
  normally. ``ID`` and ``RESET_STATUS`` are on the ``aclk`` side and always
  answer.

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

A lane retires one interferogram per 1,280 cycles. A stage B pass is planned
at 1,044 cycles, so 1,280 - 1,044 = 236 cycles of each lane period are spare,
and these absorb output stalls. The built pass takes 1,040 cycles (section
3.3). The margins of this section keep the planned 1,044, so the block has 4
cycles more than they state. Registration overlaps stage B on the other
buffer and stays out of the lane period. With the lanes taking starts in
turn, consecutive starts must be at least S = ceil(1,280 / ``LANES``) cycles
apart. The resulting rates are listed below.

=====================================  =========  =========  =========
Figure                                 2 lanes    3 lanes    4 lanes
=====================================  =========  =========  =========
Start spacing S                        640        427        320
Lane period ``LANES`` x S              1,280      1,281      1,280
Interferograms per second at 130 MHz   203,125    304,450    406,250
Interferograms per second at 150 MHz   234,375    351,288    468,750
Input port use, 256 / S                40%        60%        80%
Output port use, one pixel per bin     40%        60%        80%
=====================================  =========  =========  =========

The sustained workload run measures the interval between retired
interferograms, from the first retired to the last, divided by one less than
their number. Its goal is 427 cycles with three lanes, and ``+test=workload``
reports ``FIGURE interferogram_cycles`` 427 with no overrun.

4.2 Registration
----------------

Registration was planned at about 710 cycles from the window's last beat,
and ``+test=workload`` measures at most 710 at the ports (section 3.2). The
specification's limit is 900 cycles, and it is the figure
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
that these margins are measured and not only derived. ``+test=spread``,
with ``ZPD_NOMINAL`` at 72 and 952 and lowered under traffic, reports
``FIGURE buffer_hold_cycles`` 2,168 and ``FIGURE window_hold_cycles`` 916,
both upper bounds taken at the ports, with no overrun.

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
about 16 more cycles, which the contract leaves as margin. In
``+test=stall`` the contract repeated in every window, random stalls within
it and a single 381-cycle stall give no overrun.

5 Clocks, Resets and Modes
==========================

5.1 Clocks
----------

The block has two clocks, listed below. Uncertainty is 230 ps for setup and
50 ps for hold, in both modes.

========  ========  =======================  ==========  ========================
Clock     Port      Functional               Scan shift  Registers
========  ========  =======================  ==========  ========================
``clk``   ``clk``   6.667 ns (150 MHz)       40 ns       Core, chains 0 to 14
``aclk``  ``aclk``  15.384 ns (65 MHz),      40 ns       AXI slave and the
                    asynchronous to ``clk``              ``aclk`` side of the
                                                         bridge, chain 15
========  ========  =======================  ==========  ========================

Release 4.0 is closed with ``clk`` at 6.667 ns, so that the block runs
with ``clk`` from the ``aclk`` rate up to 150 MHz, the specification's
130 MHz (7.692 ns) included. The lower limit is derived in section 5.2.
Cycle counts do not change with the rate.

The two clocks are asynchronous. The only paths between them are the bridge's
synchronizer inputs and holding registers, and the core-reset flag. Those
paths are limited to one ``clk`` period (6.667 ns, without clock latency),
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

Both resets have a minimum length of 8 ``aclk`` periods and 16 ``clk``
periods, whichever is longer, with both clocks running. The length is set by
the longest core access, a read of the reference memory, followed from the
core synchronizer back to the ``aclk`` side. Its steps are listed below at
130 MHz for two or three lanes, where a slot is kept free for the bus.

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

The access takes 12 ``clk`` periods and 2 ``aclk`` periods. With ``clk`` up
to twice the ``aclk`` rate (130 MHz) 16 ``clk`` periods cover it, and above
that 8 ``aclk`` periods do. A reset of that length also covers the two-flop
synchronizers on both sides. A core reset is seen by the ``aclk`` side
within 3 ``aclk`` periods, so an access in flight ends with SLVERR. A
register reset outlasts any access that the core had begun, so that access
has completed and its acknowledge has crossed back before the ``aclk`` side
is released. The wait rule of section 3.6 then returns the bridge to idle.
The outcome of a transfer cut by either reset is given in the Interface
Description, section 7.

The lower limit of the ``clk`` range comes from the bridge's start after a
core reset. The core side becomes ready only if its synchronized request is
still low two ``clk`` edges after its synchronized reset releases, while the
slave can raise a request from the third ``aclk`` edge after that release,
so with a ``clk`` period longer than about two ``aclk`` periods the bridge
hangs. The core-reset flag clears two ``clk`` edges and two to three
``aclk`` edges after the release of ``rst_n``, so once two ``clk`` periods
exceed about three ``aclk`` periods it outlasts the slave's 4-cycle wait,
and an access just after the release is refused. A ``clk`` at the ``aclk``
rate or faster keeps a factor of two from the hang and 1.5 from the refusal.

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

=========  =============  ===========  ==============================================
Mode       ``test_mode``  ``scan_en``  Clocks
=========  =============  ===========  ==============================================
``func``   0              0            ``clk`` from the ``aclk`` rate up to 150 MHz,
                                       ``aclk`` 65 MHz
``shift``  1              1            Both at 25 MHz
=========  =============  ===========  ==============================================

With ``test_mode`` high both reset synchronizers pass their pins, so the
tester controls both resets.

5.4 Scan
--------

Full scan uses 16 chains. Chains 0 to 14 are on ``clk`` and balanced in
length, and chain 15 holds the ``aclk`` registers, so no chain crosses a
domain. Scan ports stand in the RTL with outputs tied low until the flow
stitches the chains. SRAMs are not scanned. Their BIST pins are tied
inactive and ``A_DLY`` is tied to 1. Chains are ordered by placement. In the
first layout all 9,827 flip-flops are on the 16 chains, each chain in one
domain (floorplan check), and the scan shift simulation passed a pattern
through every chain of a routed netlist.

5.5 Clock gating
----------------

Idle registers are stopped by ``clock_gate`` instances (``sg13g2_slgcp_1``,
test enable on ``scan_en``). Each enable is the load condition of its
registers in the same cycle, made combinationally from registers, and from
``out_ready`` at the merge. An enable that came from a register would load
the group one cycle late, so a condition that is itself registered is
computed one cycle ahead. Release 3.0 holds 71 gates: the 14 of each lane
that release 2.x had, and 29 that release 3.0 adds on enable-register
groups of the free clock. They hold 8,452 of the 9,831 registers, and 1,274
stay on the free ``clk`` and 105 on ``aclk`` (synthesis of release 3.0's
RTL).

Load shares below are the share of the 46,936 cycles of the workload run
(``+test=workload``) in which the enable is high. The gates of each lane are
listed first, with the prefix ``g_lane[k].u_lane`` left out.

======================================  =========  ==========  ========================================
Gate                                    Registers  Load share  Enabled
======================================  =========  ==========  ========================================
``u_correlator.g_lag[0..3].u_lag``      4 x 102    0.44, 0.35  During the unit's passes
``u_interp.u_gate_main``                723        0.707       During a pass that reads a buffer, while
                                                               stage B advances
``u_interp.u_gate_word``                64         0.175       In the cycle after each buffer read
``u_spike.u_gate``                      105        0.708       While stage B advances
``u_accum.u_gate_main``                 165        0.731       During a pass, while stage B advances
``u_accum.u_gate_take``                 40         0.349       When a read's data is taken
``u_accum.u_gate_keep``                 40         0.044       When the first word of a sum beat is kept
``u_outbuf.g_entry[0..3].u_gate``       4 x 82     0.011       One per entry, only to write it
``u_gate_beat`` (new)                   89         0.175       A beat or a start for this lane
``u_ingest.u_gate_write`` (new)         64         0.175       A buffer write
``u_ctrl.u_gate_arrival`` (new)         36         0.026       A start, a window beat, an accepted
                                                               interferogram or FLUSH
``u_ctrl.u_gate_descriptor`` (new)      96         0.001       An accepted start, or registration's end
``u_ctrl.u_gate_pass`` (new)            172        0.001       A pass or a drain starts, or a pass ends
``u_correlator.u_gate_address`` (new)   8          0.109       The next reference word is read
``u_correlator.u_gate_hand`` (new)      125        0.018       A lag's sum is handed over, picked or
                                                               settled
``u_peak_fit.u_gate_fit`` (new)         181        0.029       Search cycles with a new sum, and the
                                                               sums, pick and divide states
======================================  =========  ==========  ========================================

The shared gates are all new.

==========================  =========  ==========  ==============================================
Gate                        Registers  Load share  Enabled
==========================  =========  ==========  ==============================================
``u_merge.u_gate_output``   132        0.131       The output register loads (``out_ready`` and a
                                                   beat waiting)
``u_merge.u_gate_skid``     132        0.000       A beat lands while the output is held
``u_regs.u_gate_access``    32         0.001       A register access of the core side
``u_regs.u_gate_counters``  192        0.003       A counter clear or a nonzero event total
``u_axi.u_gate_hold``       32         0.004       The core answers an access
==========================  =========  ==========  ==============================================

The write data of ``u_ingest.u_gate_write`` launches straight into the
ping, pong and window SRAMs' ``A_DIN`` pins, whose hold at the fast corner
is the block's tightest, so that gate's branch of the clock tree is
balanced at the fast corner as well as at the slow one (section 8.6).

The enable-register groups of the free clock that stay ungated are listed
below.

============================================  ======  ==========  ==========================================
Registers                                     Count   Load share  Reason
============================================  ======  ==========  ==========================================
``u_correlator.ref_q[3]`` (each lane)         16      0.109       The word shares an array with three
                                                                  samples that shift every cycle
``u_reference.pend_*``                        46      0.003       Launches into the reference SRAM's pins,
                                                                  and 0.25 mW does not pay for a branch
                                                                  balanced at the fast corner
``u_regs.cfg_zpd_nominal``,                   10, 16  0.000       Reset value not 0, see below
``cfg_spike_threshold``
Other ``u_regs.cfg_*``                        1 to 5  0.000       Fewer than 8 registers on one enable
``u_peak_fit`` carries and bits               5       0.47        Busy and small
``u_correlator`` state, phase and pass        13      0.45        Busy
``u_dispatch.count_q``                        8       0.52        Busy
``u_ctrl.pass_buf_q``                         1       0.001       Selects the ping or pong SRAM with no
                                                                  register between
Output buffer pointers, ingest select,        1 to 7  0.001 to    Fewer than 8 registers on one enable
control flags, window address                         0.175
============================================  ======  ==========  ==========================================

A gated register with an asynchronous reset takes its reset in a two-state
simulation only from a falling reset edge, and the synchronized core reset
gives none at power-up. Silicon resets the register from the level of its
reset pin. The two configuration registers with a reset value other than 0
therefore stay on the free clock, so that the testbench reads their reset
values as silicon does.

Each gate stands in the unit that it stops. Its output net gets its own
subtree from the tree builder, and its clock pin is a sink of the ``clk``
tree like a register's. The plan fed each gate's clock pin at the point of
a designed tree whose arrival is the leaf target less its subtree's delay;
that tree is not in the release (section 8.6).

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

The period is 6.667 ns, which leaves 6.437 ns after setup uncertainty and
about 6.1 ns after the 5% derate. Port budgets count from the mean clock
arrival at the block's registers, and the neighbours' delays stay in
nanoseconds, so the block's share of a port path shrinks by the whole
1.025 ns that the period lost. The budgets are listed below; U is the setup
uncertainty (0.23 ns), A an SRAM clock's advance on the registers, and the
clock OCV about 0.09 ns at slow.

=====================  ========================================================
Path                   Budget and plan
=====================  ========================================================
Input ports            6.667 - 3.1 - 0.23 = 3.34 ns from pin to the first
                       register, which is placed by the pins
Output ports           6.667 - 4.2 - 0.23 = 2.24 ns from clock to pin, driven
                       from registers by the pins
``out_ready``          2.24 ns from the pin into the merge's pointer and skid
                       registers on the free clock. Where it enters the
                       enable of the merge's output and skid gates, the gate
                       clock's lead (the gate and its subtree, 0.7 to 1.1 ns)
                       and the enable setup (0.10 to 0.24 ns) come off, which
                       leaves 0.9 to 1.4 ns for the input buffer and logic
AXI4-Lite              15.384 - 7.7 - 0.23 = 7.45 ns each way
Scan ports             40 - 10 - 0.23 = 29.77 ns each way in shift
256x64, 64x64 reads    T + A - 1.05 t_access - t_setup - U - OCV. With access
                       5.04 to 5.25 ns, a capture register setup of about
                       0.31 ns and A = 0.6 ns: +1.1 ns. One cycle
512x64 read            Access 6.31 to 6.50 ns at slow (load up to 10 fF,
                       clock slew up to 0.19 ns). In one cycle the read would
                       need A of about 0.78 ns, and the earliest gate leaf
                       and the spread of the routed advance raise that to
                       about 0.9 ns. The schedule takes the data two steps
                       after the read (section 3.3, ``lane_accum``), so the
                       read is timed as two cycles (section 7.2): about
                       +6.5 ns at A = 0.6 ns. The 40 capture registers and
                       their gate stay in two rows along the pin edge
SRAM clocks            Each SRAM clock pin is fed from the trunk by its own
                       buffer, planned 1 ns (slow) before its registers'
                       leaves. Every advance stays within 0.6 to 1.1 ns at
                       slow
SRAM input setup       T - A - 1.05 (t_cq + logic) - t_setup - U - OCV. The
                       SRAM's setup reaches 0.85 ns at slow, so at A = 1.1 ns
                       about 4.4 ns stay for the launch and logic
SRAM input hold        A + t_cq + logic - t_hold - OCV. At slow and sharp
                       slews ``A_ADDR`` holds 0.85 to 0.94 ns, ``A_DIN`` 1.05
                       to 1.08 ns, ``A_MEN`` and ``A_WEN`` 0.37 to 0.46 ns; at
                       fast 0.34 to 0.42 ns. An address or data register
                       beside the pin would fail hold below A of about 0.8
                       ns, so addresses and data keep their logic and wire
                       from the launching registers. Only enables and write
                       enables may come from registers beside each stack.
                       Hold is at least +0.06 ns at fast and 0 at slow
Clock-gate enables     T less the gate's early clock and its enable setup:
                       4 ns or more, but for ``out_ready`` (above)
16x16 multiplies       Three stages in the interpolator, two in the spike
                       test (section 3.3). The lag units register the
                       carry-save product and accumulate in the next stage
40-bit accumulate      Four 10-bit segments, each carry added in the next
                       cycle. The peak fit works 10 bits per cycle
                       (section 3.2)
Cross-die buses        Registered at both ends, with one more stage where a
                       bus runs over about 1.5 mm
Clock-domain paths     6.667 ns without clock latency (section 5.1)
=====================  ========================================================

The SRAM clock offset is measured at every corner, and the worst hold slack
of each class of endpoint (SRAM inputs, scan chains, input ports, output
ports, register to register) is reported at both corners after the ECO
stage.

7.1 Parasitics and Margins
--------------------------

Sign-off extracts each corner from the routed layout with the kit's
extraction rules: the slow corner (maximum RC) at 1.12 times the nominal
wire capacitance and the fast corner (minimum RC) at 0.88 times, with
nominal resistance. It times the standard cells with the layout platform's
copy of the kit's Liberty (revision 0.1.3). The flow uses the same corners
and the same Liberty at every stage. Before routing, the platform's wire
and layer estimates are scaled by the corner's factor. After routing, the
layout is extracted with the same rules and written as one SPEF a corner,
the factor carried in its capacitance unit, and the ECO stage repairs with
these files.

The two extractions differ only by their engines. On the twelve nets of
largest capacitance the flow reads up to 2.7% more than sign-off. On the
worst paths the flow reads setup 40 to 125 ps lower than sign-off, the most
on port paths: with both corners in one session the flow's timer takes one
reference register for the port budgets at both corners, where sign-off
takes the best one at each. The flow reads hold within 11 ps of sign-off
(Closure on the Fixed Outline, section 2). The margins below are derived
from these figures.

===================  ==================  ==================================
Item                 Where               Margin and reason
===================  ==================  ==================================
Slew, capacitance    Global routing,     3% of the limit, above the 2.7%
                     ECO                 extraction difference
Hold                 Clock tree,         +0.10 ns at both corners. Hold
                     global routing      slack falls by up to about 0.08 ns
                                         from the placement estimate to the
                                         routed layout, because routed
                                         clock nets are slower than
                                         estimated
Hold                 ECO                 Repaired to +0.075 ns where it
                                         reads below +0.07 ns at either
                                         corner, which covers sign-off's
                                         +0.06 ns and the 11 ps hold
                                         difference. Outputs are checked
                                         with 0.03 ns more in hand, since
                                         they read 0.023 ns better in the
                                         flow than in sign-off on release
                                         3.0's layout, and an output short
                                         of it takes a delay cell in place
                                         of its port buffer
Hold, scan inputs    Routing, ECO        0.12 ns in hand. The flow's port
                                         reference arrives 0.11 ns later at
                                         fast than sign-off's, and a scan
                                         input reaches its first register
                                         through one buffer
Setup                ECO                 Repaired to +0.30 ns where it
                                         reads below +0.25 ns at slow. On
                                         release 4.0's first layout the
                                         flow read +0.500 ns and sign-off
                                         +0.504 ns
===================  ==================  ==================================

The flow times the functional constraints with the scan enable left free,
so the scan chain paths, which sign-off times in shift mode, get the same
hold repair. Every figure is after the 230 ps setup and 50 ps hold
uncertainty of section 5 and the 5% derates.

7.2 Timing Exceptions
---------------------

Every exception of the two modes is listed below with what holds it.

==============================  ======  ==========================================
Exception                       Mode    Reason and proof
==============================  ======  ==========================================
False path from ``scan_in*``    func    A scan input is read only with
                                        ``scan_en`` high, which the mode holds
                                        low by case analysis. Shift mode times
                                        these paths
False path to ``scan_out*``     func    A scan output carries data only in
                                        shift, which times it
Maximum delay of one core       both    Reset assertion into the reset
period from ``rst_n`` and               synchronizers within a cycle (10 ns in
``aresetn``, no hold                    shift). Release is synchronous in each
                                        domain (section 5.2); sign-off's
                                        crossing check and the reset runs of
                                        the bench cover it
Maximum delay of one core       both    The bridge's two-flop synchronizers
period between ``clk`` and              and holding registers (section 5.1).
``aclk``, no hold                       Sign-off's crossing check lists every
                                        crossing; ``tests/bridge_hold_tb.sv``
                                        changes the holding registers' inputs
                                        as they are taken
Two cycles from each            func    Word w is read in step 2w + 7 and
accumulator SRAM to its                 taken in step 2w + 9; no read falls in
capture registers (setup 2,             step 2w + 8, and a write or an idle
hold 1)                                 cycle leaves the SRAM's read data as it
                                        is. ``tests/accum_window.sv`` asserts
                                        at every capture that no read fell at
                                        the edge before and that the data
                                        stood unchanged across it (``make
                                        accum-window``, and the SRAM pin-check
                                        bench in sign-off). It fails on
                                        ``tests/cases/take_early.patch``, a
                                        sign-off fault
==============================  ======  ==========================================

8 Floorplan
===========

8.1 Outline
-----------

The die is a 2:1 rectangle, long side south, at 62% utilization, counted as
(standard cells + SRAMs) / core without padding or fill. The outline was
fixed at RTL freeze from the routed area of the frozen RTL, 1.3623 mm2 of
standard cells and 1.2540 mm2 of SRAMs (RTL Freeze and Outline, section 2).
The core is a whole number of 3.78 um rows with 11.34 um (3 rows) above and
below it, and the die is exactly twice as wide as it is high, so the row
count alone sets the outline. 383 rows give 61.94% on that area and 382
give 62.26%, so 383 is the nearer. The floorplan builds the outline from
this row count, never from the netlist, and the floorplan check holds the
die and the row count to it and the routed utilization to 61 to 63%.

==================  ========================================================
Item                Fixed outline
==================  ========================================================
Die                 2940.84 x 1470.42 um (4.3243 mm2)
Core                2917.92 x 1447.74 um at (11.52, 11.34), 383 rows of
                    3.78 um, 6079 sites of 0.48 um
Core inset          11.34 um south and north (3 rows, 27 Metal5 tracks),
                    11.52 um west and 11.40 um east
SRAMs               1.2540 mm2
Utilization         61 to 63% routed, measured by the floorplan check on
                    the final database
==================  ========================================================

The plan had estimated 1.9 mm2 of standard cells and a core of about
3.19 x 1.6 mm. The smaller netlist gives a smaller core, and the room over
the first layout's outline (2857.68 x 1428.84 um) went into the lane
columns, which are 972.64 um wide.

8.2 Lane columns
----------------

The lanes occupy three columns of 972.64 um, a third of the core each, lane 0
west, lane 1 centre and lane 2 east. Each lane's four SRAMs stand in one
stack against the north core edge, centred in the column, in two pairs that
face each other across a pin channel. The stack is listed below from north
to south, with the lower edges of the fixed outline.

====================  =========  ===========  ==========  ===========
Item                  Orient     Pins         Height      Lower edge
====================  =========  ===========  ==========  ===========
Accumulator           R0         South        191.34 um   1266.30 um
Channel A                                     139.86 um
Window                MX         North        64.36 um    1062.08 um
Gap                                           9.64 um
Ping                  R0         South        118.78 um   933.66 um
Channel B                                     139.86 um
Pong                  MX         North        118.78 um   675.02 um
Stack                                         782.62 um
====================  =========  ===========  ==========  ===========

The gap between window and ping is set at 7.56 um at least and comes to
9.64 um on the row grid. The reference SRAM stands under lane 1's stack,
R0, with its pins facing the lane logic and its lower edge at 548.10 um.
Only R0 and MX are used. The strips beside each stack are
(972.64 - 784.48) / 2 = 94.08 um wide. Lane logic fills each column south of
its stack, about 664 um (about 537 um under the reference in lane 1), and
the strips beside it. The Integration Notes, section 1, list every SRAM's
place, which later releases keep.

Each lane's standard cells lie in its column. At least 90% of a lane's cell
area must lie there, counting the tree, repair and hold buffers whose loads
all belong to the lane. The shared units sit where their pins and memory
are:

* the dispatch and input registers by the input pins at the south-west
* the merge and output registers by the output pins at the south-east
* the register block and the AXI4-Lite bridge along the west edge, by the
  AXI4-Lite pins
* the reference read logic under the reference SRAM's pin edge

Global placement holds them there with placement regions, one for each
lane and one for each shared unit. A lane's region is its column less a
band of 30 um on each side of a column boundary and less the shared zones
that lie in the column. The shared zones are listed below.

==========  ================================  ==========================
Zone        Box                               Units
==========  ================================  ==========================
Input       Core south-west corner to 60 um   ``u_dispatch``
            past the last input pin, 160 um
            high
Output      From 60 um before the first       ``u_merge``
            output pin to the core's east
            edge, 160 um high
Registers   90 um wide along the west edge,   ``u_regs``, ``u_axi``
            from 400 um above the core's
            south edge to its north edge
Reference   Under the reference SRAM, 80 um   ``u_reference``
            deep, less the SRAM's halo
==========  ================================  ==========================

Regions were chosen over a seeded start or weighted guides because the
placer keeps a region's cells inside its boxes in every round, so the
column share does not depend on how far the timing-driven rounds pull a
lane towards the shared logic. In release 1.x, without regions, the lanes
kept only 79%, 71% and 87% of their area in their columns (Release 2.0,
section 2). The detailed placer treats a region as a fence and moves every
other cell out of it, so the regions never tile the core. The bands at the
column boundaries and the rest of the core outside the zones belong to no
region. Cells that the placement stage adds after the first global
placement (scan enable and reset trees, port buffers, repair buffers, spare
cells) join the region that they lie in before each legalization. Once the
placement stage has legalized, the regions are removed, so the tree, repair
and hold buffers of later stages find a legal site anywhere, next to the
cells that they serve.

The floorplan check measures each lane's share on the placed and on the
final layout, and each shared unit's synthesized cells in its zone, and
fails below 90%.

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

Each channel is 140 um rounded to the row grid, 139.86 um (37 rows). In the
first layout global routing found no edge short of real tracks, and
detailed routing ended with no violation (First Layout to GDS, section 2).

8.4 Pins
--------

Pins stand only on the south and west edges. The input bus is in the west
part of the south edge and the output bus in the east part, each in its
neighbour's pin order with the samples' or sums' bits interleaved, and the
control pins at the bus's west end. The AXI4-Lite port, clocks, resets and
test pins are on the west edge. The pins as placed are listed below.

========================  =========  ========  ================================
Group                     Layer      Pitch     Position (pin centres)
========================  =========  ========  ================================
Input bus, 83 pins        Metal2     2.88 um   South, x = 60.0 to 296.2 um
Output bus, 134 pins      Metal2     2.88 um   South, x = 2414.9 to 2797.9 um
Scan and test, 34 pins    Metal3     4.20 um   West, y = 42.8 to 181.4 um
Clocks and resets, 4      Metal3     4.20 um   West, y = 500.2 to 512.8 um
AXI4-Lite, 106 pins       Metal3     4.20 um   West, y = 785.8 to 1226.8 um
========================  =========  ========  ================================

The pin order is a committed file, and the rules and order are stated in
the Stonefish-COADD Integration Notes, section 2.

8.5 Power grid
--------------

Signals route on Metal1 to Metal5. The grid uses Metal1 rails, Metal5 straps
and TopMetal1 straps, the block's supply pins are on TopMetal1, and
TopMetal2 is left to the chip. The grid as built is listed below.

=============  ===========  ===================================================
Layer          Direction    Use
=============  ===========  ===================================================
Metal1         East-west    Cell rails, 0.44 um, one per row boundary
Metal5         East-west    Straps over each SRAM, crossing its Metal4 supply
                            pins, 1.0 um wide, each centred between two
                            reserved tracks, VDD and VSS alternating 10.08 um
                            apart
TopMetal1      North-south  Straps 3.2 um wide over the full die height, VDD
                            and VSS alternating 25.2 um apart, each net every
                            50.4 um, VSS from x = 23.52 um and VDD from
                            x = 48.72 um
=============  ===========  ===================================================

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
a TopMetal1 strap of its net. On the placed first layout the floorplan check
finds no rail segment without a stack (0 of 815) and no supply shape within
spacing of a reserved track, and on the routed layout the rule check finds
no block shape on a reserved track and none on TopMetal2.

The chip feeds the TopMetal1 straps from its TopMetal2 straps, which cross
them east to west, as stated in the Integration Notes, section 5. The static
IR drop is at most 3% on each rail. That limit is the block's share,
measured from its TopMetal1 pins to the cell rails with the crossings as
ideal sources, and the chip's grid above carries its own share. The plan's
12 um straps gave 48% TopMetal1 density. The built 3.2 um straps cover
6.4 um in 50.4 um, 12.7%, below the 25% minimum that the plan assumed for
the layer. The sign-off runs pass the grid, IR drop (0.11%) and LVS. They
do not check density, which is not judged for this block (Sign-off Runs).

8.6 Clock tree and padding
--------------------------

The clocks enter on the west edge. Trunks, from the root to the level above
the leaf buffers, are routed on Metal4 and Metal5 only, at double spacing.
In release 3.0 the tree builder builds the ``clk`` tree from the pin to the
free registers and the 71 gates' clock pins, and one subtree behind each
gate. The plan's designed upper tree (a trunk from a root buffer at the pin
to a distribution point, and branches of equal levels to one tap a lane
column and one a shared zone, with the gated subtrees measured first and
each gate fed at the node whose arrival is the leaf target less its
subtree's delay) was built in three attempts, and none met the clock
targets below after routing with a clean rule check (Release 3.0, section
4).

Two steps follow the tree builder. Every upper net whose placement
estimate exceeds 0.17 pF has the far half of its loads, cut along the
longer side of their box, moved to a copy of its driver placed beside it.
Driver and copy take the next smaller size, so that the branch keeps its
delay. Then tree buffers are resized on global routes, which go round the
SRAM stacks as the final routes do. The tree builder balances its tree on
straight wires, and a net whose loads lie on both sides of a stack routes
at up to 3.6 times its half-perimeter, so its skew on the final routes was
0.38 to 0.44 ns at slow where the builder reported 0.10 ns. The balance
resizes, one at a time, the buffer above the earliest or latest registers
whose new size lowers the skew most at the worse corner against an aim of
0.33 ns at slow and 0.235 ns at fast, within a slew of 0.12 ns at the
buffer and 0.23 pF on its input net. It runs after the SRAM clock buffers
are placed and again on the routing stage's global routes after its
repairs, which had moved the skew by 0.08 ns.

A plan is judged on the routes that stand before it. Once its buffers are
resized and legalized, the global routes of the clock nets move with them:
on release 4.0's first layout a plan of 0.263 ns at slow read about 0.49
ns on the new routes, and release 3.0's routed skew of about 0.09 ns above
its last global-route figure came from there, not from detailed routing.
From release 4.0 each stage applies a plan, routes the design again and
measures, up to four passes, and takes back a pass that does not lower the
skew. Upper nets above 0.25 pF on the clock stage's global routes are split
as well as those above 0.17 pF on the placement estimate. The global routes
of this block still move by 0.05 to 0.2 ns of skew whenever cells move, so
the passes stop where that leaves them (Release 4.0, section 4).

Each SRAM clock pin has a buffer of its own (``sg13g2_buf_16``), fed from
the tree net whose arrival, with the buffer's delay, leaves the SRAM clock
about 1 ns before the mean arrival at the ``clk`` registers at the slow
corner. The buffer stands beside the driver of that net and drives the wire
to the SRAM's clock pin, so the tree net stays short. Over the SRAMs only
Metal5 is free, and a wire to a clock pin inside a stack routes round the
stacks at two to three times its straight length, so the buffer's delay is
measured on global routes and the tap chosen again until the advance stays
within 0.08 ns of the aim or six rounds have passed; a buffer that keeps
moving ends on the tap of its best round. Release 2.x put the buffer at the
SRAM pin and measured it on the placement estimate: the tree nets that fed
the buffers carried 1.4 to 3.1 mm of routed wire (up to 0.41 pF), and the
advance on the routed layout came out 0.3 ns below its aim at the SRAMs
with the longest wires.

The targets and the figures of the closure layouts of releases 3.0 and 4.0
are listed below (``scripts/measure_clocks.tcl``, extracted at each
corner).

====================================  ===============  ==================  ==================
Figure                                Target           Release 3.0         Release 4.0
====================================  ===============  ==================  ==================
``clk`` skew, slow / fast             0.35 / 0.25 ns   0.337 / 0.183 ns    0.382 / 0.249 ns
Mean insertion, slow                  2.1 ns           1.963 ns            2.108 ns
SRAM clock advance, slow              0.6 to 1.1 ns    0.666 to 0.959 ns   0.678 to 1.108 ns
SRAM clock advance, fast              (none)           0.290 to 0.413 ns   0.210 to 0.456 ns
SRAM input hold, slow / fast          0 or more        +0.355 / +0.121 ns  +0.328 / +0.076 ns
Gate leaf mean against the free       (balanced)       -0.044 to +0.216    -0.135 to +0.238
mean, slow / fast                                      / -0.031 to         / -0.072 to
                                                       +0.128 ns           +0.144 ns
Largest upper-tree net, slow          0.25 pF          0.238 pF            0.231 pF
====================================  ===============  ==================  ==================

Release 3.0 met every target, the skew at slow by 13 ps. Release 4.0 misses
the skew at slow, the mean insertion and the advance of two SRAMs; its late
tail is two gated groups of lane 1 (the interpolator's word registers and
the ingest's write registers, 0.23 ns behind the free mean). The gates'
leaf means are not held to the free mean, as the plan's tree would have
held them, but only through the skew over all registers.

The router holds the trunks to the rule in four steps of the routing stage.
Each trunk net gets its own Metal4-Metal5 layer range, since the clock layer
range binds only the global route. Every pin of a trunk net gets a stack of
Via1 to Via3, so the trunk leaves the pin straight up. Obstructions one
spacing wide stand round the grid's via stacks and the SRAMs while the
trunks are routed, since the router keeps the double spacing only from other
wires. A trunk left with lower-layer or tapered wire beyond pin access is
routed again. The rule check of the closure layout finds all 179,463 um of
trunk wire outside pin access on Metal4 and Metal5 and no trunk shape closer
than twice the minimum spacing (Clock Trunk Layers and Spacing).

Every cell with five or more signal pins gets one site (0.48 um) of padding
on each side. Scan flip-flops have at least five signal pins, so every
flip-flop is padded. Padding is not in the utilization figure. In the first
layout 18,833 cells are padded, 0.0683 mm2, and the rule check finds none
without its free site.

8.7 Spare cells
---------------

The block holds clusters of spare cells, so that a fix found after
tape-out can be made on Metal1 to Metal5 and their vias alone. Every
cluster holds the cells listed below on two rows, 30.24 x 7.56 um.

===================  ======  ==============================================
Cell                 Count   Connection
===================  ======  ==============================================
``sg13g2_inv_2``     2       Inputs tied low, outputs open
``sg13g2_nand2_2``   2       Inputs tied low, outputs open
``sg13g2_nor2_2``    2       Inputs tied low, outputs open
``sg13g2_a21oi_1``   1       Inputs tied low, outputs open
``sg13g2_o21ai_1``   1       Inputs tied low, outputs open
``sg13g2_mux2_1``    1       Inputs tied low, outputs open
``sg13g2_xor2_1``    1       Inputs tied low, outputs open
``sg13g2_buf_4``     1       Input tied low, output open
``sg13g2_sdfrbp_1``  1       CLK on the clock tree, RESET_B on the reset
                             tree, D, SCE and SCD tied low, outputs open
``sg13g2_tielo``     4       Each drives at most 7 of the cluster's 25
                             tied inputs, under the fanout limit of 8
===================  ======  ==============================================

Cell and net names start with ``spare_``, for example ``spare_c12_nand2_1``
and ``spare_c12_tie_0``. The gates and tie cells are dont_touch and FIRM.
The flop is left free, so that the tree builder takes it as a clock sink.
It is padded like every other cell with five or more signal pins, and the
cluster leaves its free site on each side. Its reset pin joins the nearest
leaf of the reset tree with a load to spare, or the nearest leaf of all
where that one lies more than 150 um nearer, which repair then splits,
since a spare flop on the tree's root, or on a leaf far away, gets a long
branch of its own and leads the recovery checks. The flops stand on no
scan chain.

The clusters are placed by row area, so that a fix anywhere finds one
near. The rule is that no row site lies more than about 150 um from a
cluster along a path that avoids the SRAMs, since no wire crosses an SRAM
below Metal5. The placement is listed below.

====================================  ========  ===========================
Area                                  Clusters  Pitch
====================================  ========  ===========================
Each SRAM pin channel (6)             4 each    About 196 um along the
                                                channel. Three leave sites
                                                at the channel's ends 159
                                                um from a cluster
Each strip beside a stack (4)         4 each    About 193 um of height
Open area south of the stacks         46        Grid of about 200 um
Total                                 86        1,376 cells, 19,037 um2
====================================  ========  ===========================

The two clusters nearest the register bridge (``u_axi``), both in the west
strip, clock their flops from ``aclk`` and reset them from the register
side's synchronizer, so that a fix in the bridge has a flop in its own
domain. Every other spare flop is a ``clk`` sink on the core reset.

The placement stage places the clusters after the first global placement
and the scan chains, and before the timing-driven placement. The reset
trees are built after that placement, with the reset nets held untouched
through it: built before it, as in release 2.x, the placement moved the
trees' buffers and registers apart, leaf nets spread over up to 800 um, and
repair strung 30 and more buffers along them to the farthest spare flops
(Release 3.0, section 4.3). The spares are 1.4% of the cell area and are
counted in utilization.

The spare check (``scripts/check_spares.tcl``) reads the final layout and
asserts the cluster count in each area, each cluster's contents, every
tied input on a tie-low cell of its own cluster, open outputs, dont_touch,
the flops' clocks and resets, their padding, their absence from the
chains, and the distance bound. It measures the distance on a 4 um grid
with eight neighbours round the SRAMs, from every row site. It runs in the
floorplan check in CI.

A metal-only change is made as a level of its own on the release's final
database, with the same limits. It reconnects spare cells and tie cells on
Metal1 to Metal5 and their vias, and keeps every cell, fill cell included,
in its place, and TopMetal1 unchanged. The Integration Notes, section 13,
state what such a change keeps. Change 2 (section 12) is the first such
change.

9 Interpolation Coefficients
============================

The interpolator's coefficients h(f, t) are generated by
``scripts/gen_coeffs.py``, and its output is included below as generated.
The interpolation that uses them is defined in the Interface Description,
section 3.2.

.. include:: coefficients.rst

10 Verification
===============

The specification and a bit-exact reference model came before the RTL. The
self-checking testbench is written from the specification, independently of
the RTL. It reassembles the output packets by ``out_lane``, checks each
against the model, and is meant to run on the RTL and on the netlists. Its
runs are listed below, and section 11.3 adds ``+test=spike_start``. All
twelve pass on the RTL in the sign-off bench check and on the synthesized
and final netlists in the gate simulation check (Release 2.0, section 6).
Section 12.6 lists the runs of change 2.

===================  ========================================================
Run                  Stimulus, checks and figures
===================  ========================================================
``+test=workload``   Starts every 427 cycles, ``out_ready`` high, no overrun
                     allowed. Reports ``FIGURE interferogram_cycles`` 427
                     (goal 427) and ``FIGURE registration_cycles`` 710
                     (limit 900, an upper bound at the ports), and gives the
                     activity for power
``+test=stall``      ``out_ready`` low 236 cycles in every 1,281, repeated
                     every pass, random stalls within that, and a single
                     381-cycle stall, all with no overrun. Then 700 cycles
                     in every 1,281, with overruns counted (``FIGURE
                     stall_overruns`` 7) and every start accounted for
``+test=spread``     Beats spread up to the next start, ``ZPD_NOMINAL`` 72
                     and 952 written under traffic, and lowered to 72 under
                     traffic, with no overrun. Reports ``FIGURE
                     buffer_hold_cycles`` 2,168 and ``FIGURE
                     window_hold_cycles`` 916
``+test=truncate``   Truncated interferograms, stray beats, ``CONTROL.ENABLE``
                     cleared during an interferogram, and overruns from
                     starts closer than the contract (``FIGURE
                     truncate_overruns`` 5). Dropped interferograms keep
                     their bin positions
``+test=flush``      FLUSH after power-up with nothing summed, at random
                     points under the workload, twice in a row, when idle,
                     and after a core reset. No overrun, no bin that was
                     never summed, start order kept
``+test=direction``  Direction changes close bins
``+test=pixels``     16 pixels per bin with spikes and truncations inside
                     bins, ``SPIKE_THRESHOLD`` written under traffic,
                     ``COADD_PIXELS`` written mid-bin, and spike tests at
                     the threshold and one beyond it
``+test=peaks``      Peaks at every lag, every rounding of the fraction,
                     ties, ends at -8 and +8, and ``REF_BANK`` switched
                     under traffic
``+test=backlog``    Shift held at 6 with one-pixel bins, ``out_ready``
                     dropped for 400 cycles near the end of each lane 2
                     packet, so that stage B of a pong pass stalls at its
                     first step
``+test=axi``        Every register and strobe, unmapped addresses, a read
                     and a write offered together, reference memory access,
                     counters and sticky bits from traffic, and CLEAR
``+test=resets``     Each reset alone and both, at the minimum length, in
                     traffic, during the core reset, and in every cycle of
                     a register and a reference-memory transfer, with an
                     access in the first cycle after each release. The
                     model invalidates the reference memory at each core
                     reset, and the bench loads it again before traffic
===================  ========================================================

A second bench runs four of these with checkers bound to the SRAM models:
no write with the read enable high, no word read twice in consecutive
cycles, and reference macro writes equal to the register writes. The
mutants check counts both benches (Surviving Mutants). The sign-off coverage
check passes its 90% bar on the RTL, with 99.8% of lines and 99.0% of
branches covered.

The project's own scripts cover what the sign-off command does not measure.
They are listed below with their last result.

=================================  ==============================================
Check                              Measures and result
=================================  ==============================================
``tests/scan_shift_tb.sv``         A pattern through each of the 16 chains, on
                                   the final netlist; the spare flops stand on
                                   no chain and are not shifted
``tests/xstate_tb.sv``             No control output unknown after reset, in a
                                   four-state run, on the RTL (12 control
                                   outputs) and on the final netlist with the
                                   spares (11, the scan outputs not judged)
``scripts/check_floorplan.tcl``    Outline and row count, routed utilization,
                                   rows near SRAM edges, keep-outs, macro
                                   orientation (R0 and MX), pins, reserved
                                   tracks, rails without a via stack, routing
                                   layers, padding and scan chains, in CI on
                                   the final database
``scripts/check_columns.tcl``      Each lane's cell area in its column and each
                                   shared unit's in its zone, on the placed and
                                   the final layout, at least 90% (section 8.2)
``scripts/check_srams.tcl``        Every SRAM's macro, orientation and place
                                   against the Integration Notes, section 1
``scripts/check_spares.tcl``       The spare clusters (section 8.7)
``scripts/check_rules.tcl``        The manufacturability rules on the routed
                                   block: clock trunk layers and spacing,
                                   padding, reserved tracks and TopMetal2
``scripts/check_route.tcl``        Unrouted nets, floating supply pins, macro
                                   placement, router violations, setup and
                                   hold
``scripts/measure_clocks.tcl``     Insertion delay, skew and SRAM clock offset
                                   at one corner a run, against the mean of all
                                   registers of the clock, and utilization
=================================  ==============================================

The last result of each is in the record Release 2.0, section 5.

The Stonefish-COADD Design Review Record maps each review finding to
the run that covers it.

11 Spike Test Start
===================

11.1 Function
-------------

Release 1.0 tests every pixel of a bin from the second on. At m = 1 the
running mean is the first pixel alone, so a spike in the first pixel makes
the second pixel's samples near it fail the test, and each is replaced by
the spiked value. The bin then holds the spike twice. Change 1 added the
register ``SPIKE_MIN_PIXELS`` (0x04C, bits 3:0, reset 1, a write of 0
stored as 1), and a pixel is tested only when m is at least its value. The
register is read at the interferogram's start with ``SPIKE_THRESHOLD``.
With the reset value every pixel is tested as in release 1.0. The
Stonefish-COADD Interface Description states the register, the test and
the requests that meet (sections 3.3, 4.2, 6.2 and 6.3).

11.2 Implementation
-------------------

The change is kept off the spike unit, whose datapath set the critical path
at the first synthesis. Its elements are listed below.

=========================  =====================================================
Unit                       Change
=========================  =====================================================
``coadd_regs``             The 4-bit register ``cfg_spike_min_pixels`` at word
                           0x013, its write rule, and its read-back
``coadd_axi``              Word 0x013 is a core address, reached through the
                           clock-domain bridge like the other core registers
``lane_ctrl``              At each start, a descriptor's count is written as m
                           when m is at least the setting and as 0 otherwise.
                           The spike unit reads a count of 0 as untested, so
                           its test enable and reciprocal table are unchanged
``coadd``, ``coadd_lane``  The setting is carried to the lanes
=========================  =====================================================

No lane gets a new flop, clock sink or scan cell, and the register block
gains four flops.

Release 1.1 made the change as an ECO on release 1.0's final database, with
the RTL and bench changes as a patch and a sign-off level of its own
(record Change 1: Spike Test Start, ECO on Release 1.0). Release 2.0 holds
the change in the RTL, and the layout flow builds it like the rest of the
design. The merged RTL differs from release 1.0's RTL with the patch
applied only in white space, where the patch had left port lists and a
reset block out of alignment.

11.3 Verification
-----------------

Release 1.1's bench is release 1.0's with one run added, and release 2.0's
design file lists all twelve.

=======================  ====================================================
Run                      Stimulus, checks and figures
=======================  ====================================================
``+test=spike_start``    ``SPIKE_MIN_PIXELS`` at 1, 2 and 15, a write of 0,
                         byte strobes and read-back, a write during traffic
                         that applies from the next start, and a spike in a
                         bin's first pixel at settings 1 and 2, with the
                         bin's sums and the header's spike count checked
                         against the model
=======================  ====================================================

12 Zero Threshold
=================

Change 2 was first made as release 2.1, a metal-only change on release
2.0's spare cells, which sections 12.2 to 12.5 describe. Release 3.0 holds
it in the RTL: the zero detect of ``cfg_spike_threshold`` and the gate on
the test-count select stand in ``lane_ctrl`` as the patch wrote them, and
synthesis builds them like the rest of the lane. The function of section
12.1 and the runs of section 12.6 are unchanged.

12.1 Function
-------------

Software expects a ``SPIKE_THRESHOLD`` of 0 to turn the spike test off. In
releases 1.x and 2.0 it does the opposite. Every tested sample that differs
from the running mean at all is replaced, so from ``SPIKE_MIN_PIXELS`` on
each pixel of a bin adds the mean instead of its own samples. Change 2 makes
0 turn the test off, and release 2.1 carries it.

The test applies to a bin's pixel m (m pixels already added, 1 to 15) when m
is at least ``SPIKE_MIN_PIXELS`` and the threshold sampled at the
interferogram's start is not 0. A pixel that is not tested is added as it is
and counts no spike. The register map, the reset values (``SPIKE_THRESHOLD``
0xFFFF, ``SPIKE_MIN_PIXELS`` 1), reads and writes, the header and the
counters are those of release 2.0. A threshold write during traffic applies
from the next start, as before. Software that wants the old behaviour near 0
must write 1, which replaces samples more than 1 from the mean.

An interferogram's threshold and its test decision come from one value, the
one that its lane's descriptor samples at the start edge. A write that lands
in the core domain at or before that edge applies to the interferogram, and
a later one applies to the next. The Stonefish-COADD Interface Description
states the test and this case (sections 3.3 and 6.3).

12.2 Logic
----------

The change is one gate on change 1's test-count select in ``lane_ctrl``. The
select is true when m is at least ``SPIKE_MIN_PIXELS`` and the threshold is
not 0, and the descriptor's count is written as m when the select is true
and as 0 otherwise. The spike unit reads a count of 0 as untested, as it
does for a pixel below the minimum, and is not changed. No flop is added.
The path from the threshold register to the descriptor count stays within
one cycle (7.692 ns at release 2.1, 6.667 ns from release 4.0), because no
proof would cover a multicycle exception on it.

Release 2.0's RTL and bench stay as they are, so that make still rebuilds
release 2.0. The RTL, model and bench changes of change 2 are the patch
``eco/change2.patch``, which make applies to a copy of ``rtl/`` and
``tb/``. The ECO netlist is proved equivalent to a synthesis of the patched
RTL.

12.3 Spare cells
----------------

Change 2 is a metal-only ECO on release 2.0's final layout, in the level
``coadd_eco2`` with the same limits as ``coadd``. No cell is added, removed,
resized or moved. Fill, tie cells, TopVia1 and TopMetal1 are unchanged, and
only Metal1 to Metal5 and Via1 to Via4 change.

The zero detect must decode exactly the bits that each lane's descriptor
samples, in the same cycle. The configuration bus reaches the lanes with no
register stage, so one detect built beside the register block serves the
three lanes. The ECO stage asserts that every lane's control reads each
threshold bit from the register's own buffer and inverter tree. A lane that
sampled a staged copy would need a detect of its own.

The detect makes 15 two-input merges. Eight NORs take the bits in pairs,
four NANDs join the NOR outputs, two multiplexers used as ORs join the
NANDs, and one NOR gives the zero flag. With A1 and A2 joined, a spare
``sg13g2_a21oi_1`` acts as a NOR and a spare ``sg13g2_o21ai_1`` as a NAND,
and an ``sg13g2_mux2_1`` with its select joined to A1 acts as an OR. Each
detect cluster's ``sg13g2_buf_4`` drives the zero flag to one lane.

In each lane a spare ``sg13g2_mux2_1`` gates the test-count select. Its
select pin takes the zero flag and A0 the old select net, while A1 stays on
its tie-low net. The old select net's loads move to the multiplexer's
output, which follows the old select while the threshold is not 0 and is
low while it is 0. The spare cells used are listed below by cluster. They
are 21 cells in six clusters, and no flop.

=======  =====  ============================================================
Cluster  Cells  Use
=======  =====  ============================================================
71       4      Two NORs, the NOR that gives the zero flag, and the flag's
                driver to lane 0
72       7      Three NORs, two NANDs, one OR, and the flag's driver to
                lane 1
24       7      Three NORs, two NANDs, one OR, and the flag's driver to
                lane 2
58       1      Gate on lane 0's test-count select
64       1      Gate on lane 1's test-count select
65       1      Gate on lane 2's test-count select
=======  =====  ============================================================

The committed spare ledger (``eco/spare_ledger.tsv``) lists every used cell
with its change and use. The flag nets are routed 0.78, 1.73 and 2.35 mm
to lanes 0, 1 and 2. A new net over about 1.4 mm exceeds the 0.3 pF
load limit of the smaller spare gates at the slow corner, so every flag is
driven by a ``buf_4``. The nets routed again are listed below.

===============================================  =====
Nets                                             Count
===============================================  =====
Threshold bits tapped by the detect              16
New nets of the detect, flags and select gates   21
Select nets cut                                  3
Tie nets of the used spares                      12
Total                                            52
===============================================  =====

The detect could also be built in each lane beside its select. Both forms
were built and routed, and they compare as listed below.

===========================  ====================  ====================
Figure                       Beside the register   In each lane
                             block (built)
===========================  ====================  ====================
Spare cells                  21 in 6 clusters      48 in 9 clusters
Nets routed again            52                    110
New nets                     7.13 mm               3.25 mm
Wire added on existing nets  2.47 mm on 19 nets    5.89 mm on 35 nets
===========================  ====================  ====================

The detect beside the register block was chosen because it uses less than
half the spares and reroutes half as many nets, and it leaves the lanes'
clusters whole but for one multiplexer each. Both forms met setup and hold
at both corners in the flow's extraction, where the worst setup slack
through the change is +0.64 ns for the built form and +1.46 ns for the
other. On the ECO layout sign-off measures +0.750 ns of setup at the slow
corner, on the path from the threshold register into lane 2's descriptor
counts, which is now the block's worst, and +0.083 ns of hold at the fast
corner, elsewhere in the block (Stonefish-COADD Change 2 run record,
sections 8 and 9).

12.4 Routing of the changed nets
--------------------------------

The router moves neighbouring wires, clock trunks included, to make way for
a new route. The changed nets are therefore routed in a separate session on
the edited layout, read as DEF. In that session every net outside the change
is turned into a special net whose shapes are exactly its routed rectangles
and vias, and the router leaves special nets alone. A held clock trunk loses
the trunk rule's double spacing there, so each of its Metal4 and Metal5
shapes also gets a copy grown by one spacing, from which the router keeps
its own spacing. Only the changed nets' routes are taken from the session
and written into the edited database.

Antenna violations are fixed by routing only, with metal jumpers in the
global route. A diode is never inserted, since no cell may be added. The
reserved Metal5 tracks stay free, and the rule check runs on the result as
on any release.

A project check (``scripts/check_held_wiring.py``) compares the final DEF
with release 2.0's. Every component, pin and special net, and every net
outside the change list, must be identical in pins and wiring. In the
closure run of change 2 all 86,032 held nets were identical.

12.5 Checks of the level
------------------------

``coadd_eco2`` starts from release 2.0's final layout as make rebuilds it.
The checks that hold the change to the metal and via masks are listed below.
``make signoff`` builds and signs off both levels, and runs the project's
own checks at both.

=====================================  =====================================
Check                                  Measures
=====================================  =====================================
``scripts/base_digest.py``             Every cell's master, placement and
                                       orientation, fill included, and the
                                       TopVia1 and TopMetal1 shapes of the
                                       rebuilt release 2.0, against a
                                       committed digest of the released
                                       base. The level stops when they
                                       differ
``scripts/compare_gds.py``             The GDS of releases 2.0 and 2.1 layer
                                       by layer. It lists the changed masks
                                       and fails on any change outside
                                       Metal1 to Metal5 and Via1 to Via4
``scripts/check_held_wiring.py``       The wiring outside the change
                                       (section 12.4)
``scripts/check_spares.tcl``           The spare clusters against the
                                       committed ledger. Used cells are
                                       checked the other way round
                                       (dont_touch lifted, output driving a
                                       load, an input on a signal net), and
                                       unused cells as in section 8.7. It
                                       reports the clusters used and the
                                       distance bound of the clusters left
                                       whole. The ledger that the ECO stage
                                       writes must equal the committed one
``[frozen]`` table                     The sign-off configuration against
                                       release 2.0's final layout. Ports,
                                       pins, pin order, outline,
                                       placement, base layers and clock tree
                                       are kept, and Cont, TopVia1,
                                       TopMetal1, TopVia2 and TopMetal2 are
                                       frozen, so Metal1 to Metal5 and Via1
                                       to Via4 are the only layers that may
                                       change. Goals of 0 cells added,
                                       removed, resized and moved, and at
                                       most 52 nets routed again
Equivalence                            The ECO netlist against a synthesis
                                       of the patched RTL
=====================================  =====================================

12.6 Verification
-----------------

The twelve runs of release 2.0 run on the patched design. Only
``+test=pixels`` relied on the old meaning of 0. Its test at the edge of the
threshold used a threshold of 0 with a saturating running mean, and the
patch keeps that case at a threshold of 1. The patch adds the directed runs
listed below, each checked against the model.

====================  ======================================================
Run                   Stimulus and checks
====================  ======================================================
``spike_off``         ``SPIKE_MIN_PIXELS`` at 1 and 2, with spikes in first
                      and later pixels. Nothing is replaced, the spike count
                      is 0, and the sums equal the plain sums
``spike_one``         A sample 1 from the mean is kept, and one 2 from it is
                      replaced and counted, then every single-bit threshold
``spike_switch``      0 written during traffic, then a nonzero value, each
                      from the next start, and bins whose interferograms
                      sample both
``spike_race``        A write of 0, and one of a nonzero value over 0, held
                      at one ``aclk`` edge while the start moves one core
                      cycle at a time over 14 delays in each lane, so that
                      the write lands from several cycles before to several
                      after the lane samples it. Each interferogram's
                      outcome must be that of the old or of the new value,
                      never a mix, and each lane must switch once at the
                      same delay for both writes
====================  ======================================================

A bench holds twelve runs, so ``spike_zero`` runs the four in sequence and
the design file lists it with eleven of release 2.0's runs. ``spike_start``
runs unchanged in an extra bench. At release 2.1 release 2.0's unchanged
bench also ran its eleven other runs on the patched design as a second
extra bench. ``spike_race`` needs ``aclk`` at exactly twice the
core period (``+aclk_ns=15.384``). The sign-off configuration also plants
the zero term's removal as a fault, which must turn ``spike_zero`` from
pass to fail.

13 Power
========

13.1 Analysis of release 2.1
----------------------------

The workload power of release 2.1's final layout is 99.79 mW at the typical
corner (``+test=workload``, sign-off power). Its split by kind, from
``scripts/power_split.py`` (Release 3.0, section 2), is listed below.

=====================================  ========
Kind                                   mW
=====================================  ========
Clock tree buffers and nets            20.34
Register clock pins, free ``clk``      20.01
Register clock pins, behind gates      12.29
Register data and outputs              13.04
Logic                                  16.94
SRAMs                                  16.73
Other (``aclk`` pins, gates, leakage)  0.44
=====================================  ========

A register's clock pin costs about 0.040 pJ a cycle in the power
calculation whether or not the register loads, so the 4,107 registers of
release 2.1 on the free ``clk`` cost 20.0 mW, and 3,176 of them only hold
their value in most cycles. The upper levels of the free tree (112 nets,
7.7 pF with pins) cost 2.5 mW, and its leaf nets and buffers 7.5 mW.

13.2 Measures and budget
------------------------

The two measures of release 3.0 and their estimates, made from the
analysis before either was built, are listed below. The goal on the
workload power in the sign-off configuration is release 2.1's figure less
their sum.

==================================================  ========  ========
Measure                                             Estimate  Measured
==================================================  ========  ========
Clock gates on 190 enable-register groups (5.5)     12.57 mW  12.90 mW
Designed upper tree, 22 nets of about 0.20 pF       1.0 mW    (not built)
(8.6)
Goal on the workload power                          86.2 mW   81.80 mW
==================================================  ========  ========

13.3 Measured
-------------

Release 3.0's workload power at the typical corner is 81.80 mW, 17.99 mW
below release 2.1's and 4.40 mW under the goal. Its split by kind, from the
same script on the closure run of release 3.0 (Release 3.0, section 3), is
listed below beside release 2.1's.

=====================================  ===========  ===========
Kind (mW)                              Release 2.1  Release 3.0
=====================================  ===========  ===========
Clock tree buffers and nets            20.34        15.49
Clock gates                            0.12         0.19
Register clock pins, free ``clk``      20.01        6.55
Register clock pins, behind gates      12.29        12.85
Register clock pins, ``aclk``          0.30         0.30
Register data and outputs              13.04        12.73
Logic                                  16.94        16.96
SRAMs                                  16.73        16.71
Leakage                                0.02         0.02
Total                                  99.79        81.80
=====================================  ===========  ===========

The gates saved 12.90 mW of register clock pins, against the 12.57 mW
estimated: the pins on the free ``clk`` fell by 13.46 mW, and those behind
gates rose by 0.57 mW with the 29 new gates' registers. The clock tree's
buffers and nets fell by 4.85 mW more, because the leaves behind the new
gates switch only when their group loads; the estimate counted the pins
alone. The split nets' copies and the balance's larger buffers (section
8.6) are in that figure. The designed upper tree was not built (section
8.6), so its 1.0 mW is not in the result. Logic and the SRAMs are within
0.1 mW of release 2.1's.

13.4 At 150 MHz
---------------

Release 4.0 runs the workload at the 6.667 ns period. The goal on the
workload power was set before its first layout from release 3.0's split:
every switching kind scaled by 7.692 / 6.667, which gives 94.4 mW from
81.80 mW (0.02 mW of it leakage, which does not scale), and 2.6 mW for
the cells that the repair at the new period would add, 97.0 mW in all.
The closure layout measures 94.39 mW at the typical corner (Release 4.0,
section 5).

