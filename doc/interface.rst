.. ============================================================================
.. interface.rst : ports, registers and port behaviour of coadd
.. ============================================================================

======================================
Stonefish-COADD Interface Description
======================================

``coadd`` takes interferograms from the front-end decimator on a valid-only
stream, registers and coadds them in ``LANES`` lanes, and sends each bin to
the downlink formatter on a valid/ready stream. Software sets it up over
AXI4-Lite. This document states what is seen at the ports and registers.
The numbers below are for ``LANES`` = 3 unless stated.

1 Ports
=======

The ports are listed below. Pin order on the south edge is given in the
Integration Notes.

=================  ===  ======  =====  ===============================================
Port               Dir  Width   Clock  Function
=================  ===  ======  =====  ===============================================
``clk``            in   1              Core clock, from the ``aclk`` rate up to 150 MHz
``rst_n``          in   1              Core reset, asynchronous, active low
``aclk``           in   1              Register clock, 65 MHz, asynchronous to ``clk``
``aresetn``        in   1              Register reset, asynchronous, active low
``test_mode``      in   1              0 in operation
``scan_en``        in   1              0 in operation
``scan_in``        in   16             Scan chain inputs
``scan_out``       out  16             Scan chain outputs
``in_valid``       in   1       clk    Beat valid
``in_start``       in   1       clk    Beat 0 of an interferogram (with ``in_valid``)
``in_dir``         in   1       clk    Scan direction, read with ``in_start``
``in_tag``         in   16      clk    Pixel tag, read with ``in_start``
``in_data``        in   64      clk    Samples 4j to 4j+3 of beat j
``out_valid``      out  1       clk    Beat valid
``out_ready``      in   1       clk    Beat taken when high with ``out_valid``
``out_data``       out  128     clk    Header or four sums
``out_lane``       out  2       clk    Lane of the beat
``out_header``     out  1       clk    Beat is a bin header
``out_last``       out  1       clk    Last sum beat of a bin
``axi_aw*``        in   12+1    aclk   Write address channel (``axi_awready`` out)
``axi_w*``         in   32+4+1  aclk   Write data channel (``axi_wready`` out)
``axi_b*``         out  2+1     aclk   Write response channel (``axi_bready`` in)
``axi_ar*``        in   12+1    aclk   Read address channel (``axi_arready`` out)
``axi_r*``         out  32+2+1  aclk   Read data channel (``axi_rready`` in)
=================  ===  ======  =====  ===============================================

2 Input stream
==============

2.1 Format
----------

An interferogram is 1,024 signed 16-bit samples in 256 beats. Beat j holds
sample 4j+k in ``in_data[16k+15:16k]``, k = 0 to 3. ``in_start`` is high
with beat 0, and ``in_tag`` and ``in_dir`` are read in that cycle. A beat is
a cycle with ``in_valid`` high. The stream has no backpressure.

2.2 Input contract
------------------

The front end must keep these rules:

* At most one beat per cycle.
* Consecutive starts at least ceil(1,280 / LANES) cycles apart (427 with
  three lanes, 640 with two, 320 with four).
* The 256 beats of an interferogram arrive before the next start. They may
  be spread with gaps over that interval.

2.3 Dispatch
------------

Starts are taken while ``CONTROL.ENABLE`` is 1. Taken interferogram n goes
to lane n mod LANES, counted from reset. The outcome of each case is given
below.

==========================================================================  ================================================================================
Case                                                                        Outcome
==========================================================================  ================================================================================
Start while ``CONTROL.ENABLE`` is 0                                         Ignored with all its beats, which never count as stray, even once
                                                                            ``CONTROL.ENABLE`` is set again; one in reception is truncated
Start with the lane's two buffers in use                                    Dropped, ``OVERRUNS`` + 1, ``STATUS.OVERRUN``
Window opens while the lane's registration of the previous one still runs   Dropped at that beat, ``OVERRUNS`` + 1, ``STATUS.OVERRUN``
Start before beat 255 of the previous interferogram                         Previous one dropped, ``TRUNCATED`` + 1, ``STATUS.TRUNCATED``; the start is taken
Beat after beat 255, or before any start, while enabled                     Ignored, ``STRAY_BEATS`` + 1, ``STATUS.STRAY``
Beat 255 of a taken interferogram that was not dropped                      Accepted, ``INTERFEROGRAMS`` + 1
==========================================================================  ================================================================================

A dropped interferogram that the next start cuts short counts in both
``OVERRUNS`` and ``TRUNCATED``. A dropped interferogram still takes its
lane's turn and its place in its bin (section 4.2).

3 Processing
============

3.1 Window and registration
---------------------------

Z is ``ZPD_NOMINAL`` as read at the interferogram's start. The window
w(n), n = 0 to 143, is samples Z-72+n. The reference r(i), i = 0 to 127, is
taken from bank ``REF_BANK`` (read at the start) and the interferogram's
direction d: word 32d+j of the bank holds r(4j) to r(4j+3), r(4j+k) in bits
[16k+15:16k].

The correlation at lag L, L = -8 to +8, is

   c(L) = sum over i = 0 to 127 of w(8+L+i) * r(i)

computed exactly (40 bits). The peak lag P is the L with the largest c(L),
the lowest L winning a tie. With a = c(P-1) - c(P+1) and
b = c(P-1) - 2 c(P) + c(P+1), the fraction in 1/16 sample is

   q = 0 if P = -8, P = +8 or b = 0;
   otherwise q = -sign(a) * floor((floor(16 \|a\| / \|b\|) + 1) / 2)

which is 8 a / b rounded to the nearest integer, halves away from zero.
The shift is S = 16 P + q, from -128 to +128. Its integer part is
s = floor(S / 16) and its phase f = S - 16 s (0 to 15).

3.2 Interpolation
-----------------

The registered sample i, i = 0 to 1023, is

   y(i) = sat16((sum over t = 0 to 7 of h(f, t) * x(i + s - 3 + t) + 2^13) >> 14)

where x(n) is the interferogram's sample n, and 0 for n outside 0 to 1023.
The shift ``>>`` is arithmetic, and sat16 limits to -32,768 .. 32,767. The
coefficients h(f, t) are signed 16-bit values in units of 2^-14, listed in
the Specification, section Interpolation Coefficients. Phase 0 is
h(0, 3) = 16,384 and 0 elsewhere, so that y(i) = x(i + s).

3.3 Spike test
--------------

Let m be the number of pixels already added to the bin (accepted
interferograms of the bin that came before this one). When m is 1 to 15, m
is at least ``SPIKE_MIN_PIXELS`` and ``SPIKE_THRESHOLD`` is not 0, each y(i)
is compared with the running mean

   mean(i) = sat16((A(i) * R(m) + 2^15) >> 16)

where A(i) is the bin's sum for sample i so far and R(m) = round(65,536 /
m): 65,536, 32,768, 21,845, 16,384, 13,107, 10,923, 9,362, 8,192, 7,282,
6,554, 5,958, 5,461, 5,041, 4,681, 4,369. If \|y(i) - mean(i)\| is greater
than ``SPIKE_THRESHOLD``, the sample is replaced by mean(i) and counted as
a spike. The bin's first added pixel is never tested. A pixel is not tested
either when m is below ``SPIKE_MIN_PIXELS`` or the threshold is 0. Its
samples are added as they are and none is counted. ``SPIKE_MIN_PIXELS`` and
``SPIKE_THRESHOLD`` are read at the interferogram's start, and the
threshold and the decision to test come from the same value (section 6.3).

``SPIKE_MIN_PIXELS`` came with change 1 (release 1.1) and is part of every
later release. Its reset value 1
tests every pixel from the bin's second on, exactly as release 1.0 does. At
m = 1 the mean is the first pixel alone, so a spike in the first pixel makes
the second pixel's samples near it fail the test, and each is replaced by
the spiked value. A setting of 2 or more keeps the test off until the mean
holds more than one pixel.

A threshold of 0 turns the test off from change 2 (release 2.1) on. In
releases 1.x and 2.0 a threshold of 0 replaced every tested sample that
differed from the running mean at all, so from ``SPIKE_MIN_PIXELS`` on each
pixel of a bin added the mean instead of its own samples. Software that
wants that behaviour near 0 must write 1, which replaces samples more than 1
from the mean. A sample 1 from the mean is then kept, and one 2 from it is
replaced.

3.4 Accumulation
----------------

Sums are 32-bit two's complement, one per sample. The bin's first added
pixel writes its samples, sign-extended. Every later one adds its samples.

4 Bins
======

4.1 Normal operation
--------------------

Each lane coadds its own interferograms into bins, in start order. A bin
opens with a lane's start when no bin is open, and takes ``COADD_PIXELS``
(read at that start) positions. Each later start of the lane, taken or
dropped, fills the next position. The bin closes when its last position is
filled.

A closed bin is sent by the next pass of the lane that adds a first pixel,
or, when the lane has no interferogram in a buffer, by a pass of its own.
A bin to which no pixel was added is not sent.

4.2 Early closing
-----------------

=========================================================================  ===============================================================================================================
Case                                                                       Outcome
=========================================================================  ===============================================================================================================
A lane's start with the other direction                                    The open bin closes; the start opens a new bin
``CONTROL.FLUSH`` written with 1                                           Each lane's open bin closes after the interferograms that started before the write; later starts open a new bin
A dropped interferogram                                                    Keeps its position; the bin is sent with fewer pixels (header ``PIXELS``)
``COADD_PIXELS`` written during a bin                                      Applies from the next bin
``ZPD_NOMINAL``, ``SPIKE_THRESHOLD``, ``REF_BANK`` written during traffic  Apply from the next start; an interferogram uses the values read at its own start
``SPIKE_MIN_PIXELS`` written during traffic                                Applies from the next start, as ``SPIKE_THRESHOLD`` does
=========================================================================  ===============================================================================================================

5 Output stream
===============

5.1 Packets
-----------

A bin leaves as one packet: a header beat (``out_header`` high) and 256 sum
beats, the last with ``out_last`` high. Sum beat j holds the sums of samples
4j+k in ``out_data[32k+31:32k]``. ``out_lane`` names the lane. Beats of
different lanes interleave, and the formatter separates packets by
``out_lane``. The beats of one lane come in order. The header is laid out
as below.

=========  ================  ========================================================
Bits       Field             Value
=========  ================  ========================================================
15:0       ``TAG``           Tag of the bin's first added pixel
31:16      ``FIRST_SHIFT``   Shift S of that pixel, signed, 1/16 sample
47:32      ``LAST_SHIFT``    Shift S of the last added pixel
63:48      ``SPIKES``        Samples replaced in the bin, saturating at 65,535
68:64      ``PIXELS``        Pixels added, 1 to 16
69         ``DIR``           Direction of the bin
70         ``DROPPED``       An interferogram of this lane was dropped after the
                             lane's previous header was formed. A header is
                             formed when its bin's sending pass starts, before
                             it leaves the port
127:71     (zero)
=========  ================  ========================================================

5.2 Acceptance contract
-----------------------

A beat moves when ``out_valid`` and ``out_ready`` are both high. Once
``out_valid`` is high, it and the beat hold until the beat moves. A lane
makes at most one beat every four cycles, and each lane buffers four. Nothing
is lost while ``out_ready`` is low for at most 236 cycles in any window of
1,281 cycles (three or four lanes) or 166 in 1,280 (two lanes). Longer
stalls slow each lane's stage B, which can make later interferograms
overrun: they are dropped and counted, and nothing hangs. The bound is
derived in the Specification, section Throughput and Margins.

6 Registers
===========

6.1 Access
----------

Registers are 32 bits wide at byte addresses. The slave takes one access at
a time. A write needs both ``axi_awvalid`` and ``axi_wvalid``. When a read
and a write are offered in the same idle cycle, the write is taken first.
``axi_wstrb`` selects the bytes written. Addresses with no register read 0
and ignore writes, with OKAY. Registers at 0x000 and 0x004 are on the
``aclk`` side and always answer. All others are in the core and are reached
through the clock-domain bridge.

6.2 Map
-------

=========  ====================  ====  ==========  ==============================================
Address    Name                  Type  Reset       Function
=========  ====================  ====  ==========  ==============================================
0x000      ``ID``                RO    0x434F4144  Identification
0x004      ``RESET_STATUS``      RW    LANES << 8  [0] core in reset (RO); [1] core reset seen
                                                   since the register reset or the last clear,
                                                   also one that ends 4 ``aclk`` cycles or more
                                                   after the register reset, write 1 to clear;
                                                   [11:8] LANES (RO)
0x010      ``CONTROL``           RW    0           [0] ENABLE; [1] FLUSH, [2] CLEAR: write 1,
                                                   read 0
0x014      ``COADD_PIXELS``      RW    1           [4:0], 1 to 16; 0 is stored as 1, above 16
                                                   as 16
0x018      ``ZPD_NOMINAL``       RW    512         [9:0], bits 1:0 stored as 0, then limited to
                                                   72 .. 952
0x01C      ``SPIKE_THRESHOLD``   RW    0xFFFF      [15:0]. From release 2.1 on, 0 turns the
                                                   spike test off (section 3.3)
0x020      ``REF_BANK``          RW    0           [1:0]
0x024      ``STATUS``            W1C   0           [0] TRUNCATED, [1] STRAY, [2] OVERRUN
0x028      ``LANE_BUSY``         RO    0           [k] lane k holds an interferogram, a bin or a
                                                   beat in its own output buffer. Up to two beats
                                                   in the shared output stage are not shown
0x030      ``INTERFEROGRAMS``    RO    0           Accepted interferograms (taken, not dropped,
                                                   beat 255 reached)
0x034      ``TRUNCATED``         RO    0           Truncated interferograms
0x038      ``OVERRUNS``          RO    0           Interferograms dropped by a busy lane
0x03C      ``STRAY_BEATS``       RO    0           Beats outside an interferogram
0x040      ``BINS``              RO    0           Bins whose sending has started (headers)
0x044      ``SPIKES``            RO    0           Samples replaced
0x04C      ``SPIKE_MIN_PIXELS``  RW    1           [3:0], 1 to 15; 0 is stored as 1. From
                                                   release 1.1 on: release 1.0 reads 0 here
0x800      ``REFERENCE``         RW    undefined   0x800 + 8w + 4h: bits 32h+31 to 32h of
                                                   reference word w = 64 ``REF_BANK`` + 32d + j,
                                                   up to 0xFFF
=========  ====================  ====  ==========  ==============================================

Counters are 32 bits, wrap, and are cleared by ``CONTROL.CLEAR`` and by a
core reset.

6.3 Requests that meet
----------------------

====================================================================================================================  ========================================================================
Case                                                                                                                  Outcome
====================================================================================================================  ========================================================================
Write to ``REFERENCE`` while a lane's correlation reads the same bank                                                 Order free: the pass uses the old or the new word; write the unused bank
                                                                                                                      instead
``CONTROL.FLUSH`` within 8 cycles of a start at the pins                                                              Order free: the start goes to the closed bin or to the next one
``SPIKE_MIN_PIXELS`` written within 8 cycles of a start at the pins                                                   Order free: the interferogram uses the old or the new value
``SPIKE_THRESHOLD`` written within 8 cycles of a start at the pins                                                    Order free at the pins. A write that reaches the core register at or
                                                                                                                      before the start's sampling edge applies to that interferogram, a later
                                                                                                                      one to the next. Its threshold and its test decision come from the same
                                                                                                                      value
``ZPD_NOMINAL``, ``REF_BANK``, ``COADD_PIXELS`` or ``CONTROL.ENABLE`` written within 8 cycles of a start at the pins  Order free: the start uses the old or the new value
``CONTROL.FLUSH`` while a bin drains                                                                                  No effect on that bin; it closes the open bin
``CONTROL.CLEAR`` with an event in the same cycle                                                                     The counter reads 0 afterwards; the event is lost
``STATUS`` write 1 with the event in the same cycle                                                                   The bit stays set
``CONTROL.ENABLE`` cleared during an interferogram                                                                    The interferogram in reception completes
====================================================================================================================  ========================================================================

Cycles are ``clk`` cycles from the access's address handshake.
``CONTROL.CLEAR``, a ``STATUS`` write, or a read of a counter or ``STATUS``,
within 8 cycles of an event at the pins is order free: the event counts or
shows, or not.

7 Resets
========

7.1 Core reset (``rst_n``)
--------------------------

Minimum length: 8 ``aclk`` periods and 16 ``clk`` periods, whichever is
longer. It clears every core register, buffer state, bin and counter. The
contents of the reference memory are undefined afterwards, and software
must load it again before setting ``CONTROL.ENABLE``. Input beats are
ignored while it is asserted and until ``CONTROL.ENABLE`` is set again.
``out_valid`` is low from its assertion.

An access to a core register from AXI that the reset cuts ends with
SLVERR, and a cut write may or may not have taken effect. An access that
arrives during the reset, before its last 4 ``aclk`` cycles, ends with
SLVERR. An access that arrives after the release completes normally. One
that arrives in the last 4 ``aclk`` cycles of the reset ends with SLVERR,
or waits for the release and completes normally. An access arrives when
the master raises ``axi_arvalid``, or the later of ``axi_awvalid`` and
``axi_wvalid``. ``RESET_STATUS`` shows the reset.

7.2 Register reset (``aresetn``)
--------------------------------

Minimum length: 8 ``aclk`` periods and 16 ``clk`` periods, whichever is
longer. It clears the AXI slave and the ``aclk`` side of the bridge. The
core keeps running, and its registers keep their values. An access cut by
it gets no response. A core write that had reached the core completes; one
that had not is not made.

7.3 Both
--------

After the later release, the first access may start in the first ``aclk``
cycle. An access to a core register waits in the slave until the bridge is
ready, and the core side is ready once it has seen the ``aclk`` side idle.

8 Test
======

``test_mode`` high makes each reset synchronizer pass its pin. With
``scan_en`` high, the 16 chains shift: chains 0 to 14 on ``clk`` and chain
15 on ``aclk``.
