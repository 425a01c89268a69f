.. ============================================================================
.. design_review.rst : design review findings and their coverage
.. ============================================================================

======================================
Stonefish-COADD Design Review Record
======================================

The plan of Stonefish-COADD was reviewed before any design work by reviewers
who had no part in it and were given only the requirements and the plan. They
worked concrete cases through it (area and pins against the floorplan, timing
budgets across boundaries and corners, clocks, power and the design's own
hazards) and reported only faults that they could show. The plan was then
fixed. A second review of the fixed plan worked five further cases through
bin bookkeeping, the output contract, FLUSH, register sampling and the
reference memory after a core reset.

Each finding below is open until the run or check that covers it has passed.
No covering run has passed yet. Bench runs are named by their ``+test``
entry, and references to the Specification are to the Stonefish-COADD
Specification.

1 First Review
==============

The findings of the first review are listed below by identifier.

===  ========  ================================  ============================  ===============================  ======
ID   Severity  Failing case                      Fix                           Covered by                       State
===  ========  ================================  ============================  ===============================  ======
R1   High      Metal1 rails and Metal5 tracks    Jogged stacks: Via1 to Via3   ``scripts/check_floorplan.tcl``  Open
               both run east to west, and a row  on the rail, a Metal4 pad of  (rails with no stack, zero),
               is 9 tracks, so one rail in four  up to 0.84 um, and Via4 and   ``scripts/check_rules.tcl``
               lies on a reserved track. A       TopVia1 in the middle of the  (reserved tracks, zero),
               TopVia1 landing (0.62 um) there   free band (Specification      sign-off grid, IR drop and LVS
               touches the track, the stack is   8.5).
               dropped, and half the rails of a
               net float. Grid, IR drop and LVS
               fail.
R2   High      ``aresetn`` during a write whose  Holding registers without     ``+test=resets``, ``+test=axi``  Open
               request has reached the core      reset, loaded only while the
               synchronizer clears address and   handshake is idle.
               data, and the core writes 0 to    Acknowledge only while the
               address 0. A short ``aresetn``    synchronized request is
               leaves a stale acknowledge that   high. Each side waits for
               the next request takes.           the other's synchronized
               ``rst_n`` alone holds the         signal to be low. SLVERR on
               response for the whole reset,     the core-reset flag. Minimum
               and an acknowledge in flight      reset length of 8 aclk
               returns cleared read data with    periods (Specification 3.6
               OKAY.                             and 5.2).
R3   High      The input contract bounded only   Consecutive starts at least   ``+test=spread`` at              Open
     with two  starts n to n+LANES apart. With   ceil(1,280/LANES) apart. An   ``ZPD_NOMINAL`` 72 and 952,
     lanes,    two lanes and ``ZPD_NOMINAL``     interferogram whose window    with the longest buffer and
     medium    952, a spread interferogram       opens while registration      window hold reported
     with      followed by dense ones let a      runs is dropped and counted.
     three     later window overwrite the        Stage B waits for the last
               window 480 cycles into a          beat. Margins derived again
               710-cycle registration, giving a  (Specification 4).
               wrong shift with nothing
               counted. With three lanes stage
               B kept only 38 cycles of stall
               margin.
R4   Medium    SRAM input hold is 0.85 to 1.05   Each SRAM clock pin has its   Routed timing at both corners    Open
               ns at slow. A scan flip-flop      own buffer from the trunk,    with hold on every SRAM pin,
               beside the pin gives about 0.33   about 1 ns early at slow.     and the clock report's SRAM
               ns, so about 975 pins miss hold   Delay cells in the channels   clock offset at every corner,
               by about 0.7 ns at slow, where    (about 1,500) are the         recorded in ``runs/`` (planned)
               the plan had budgeted hold only   fallback (Specification 7).
               at fast.
R5   Medium    After reset each lane's first     A lane flag records that the  ``+test=flush``,                 Open
               bin drains the accumulator's      accumulator holds a closed    ``+test=resets``, and the bench
               uninitialised contents as a bin.  bin not yet sent. A first     on the netlists from a random
               After FLUSH the next first pass   pass with the flag clear      start
               sends a bin of zeros.             sends nothing (Specification
                                                 3.4).
R6   Medium    FLUSH under traffic ran a         FLUSH only closes the open    ``+test=flush`` under the        Open
               1,044-cycle zeroing pass against  bin, and the next first       sustained workload, with no
               about 236 spare cycles, so every  pixel sends it. A sending     overrun and every bin accounted
               lane dropped one interferogram.   pass of its own runs only on  for
                                                 an idle lane.
R7   Medium    A bin sent whole holds the        Beats of different lanes      Every run reassembles packets    Open
               output for 1,028 cycles, so       interleave. ``out_lane``,     by ``out_lane``.
               three lanes would need 3,084      ``out_header`` and            ``+test=workload`` shows no
               cycles of every 1,280.            ``out_last`` are part of the  drop at the contract
                                                 formatter's pin order, and
                                                 the packet and acceptance
                                                 contract are defined
                                                 (Interface Description 5,
                                                 Integration Notes 3).
R8   Low       The unit budgets summed to        Unit budgets restated to sum  Cell count by unit at the first  Open
               32,000 cells per lane and 4,400   to 37,000 and 4,000. Four     synthesis, recorded in
               shared, not 37,000 and 4,000.     lanes are built flat only if  ``runs/`` (planned)
               Four lanes come to about 152,000  the first synthesis fits one
               cells, over one sign-off level.   level (Specification 1.2 and
                                                 2).
R9   Low       A throughput mean over the whole  The ``interferogram_cycles``  ``+test=workload``               Open
               run includes the first            figure is the interval from
               interferogram's latency of about  the first retired
               2,180 cycles and reads 444.5      interferogram to the last,
               over 100, failing the 427 goal    divided by one less than
               at the true rate.                 their number.
===  ========  ================================  ============================  ===============================  ======

2 Second Review
===============

The cases of the second review are listed below. Each is settled in the
Specification.

===  ========  ================================  ============================  ===============================  ======
ID   Severity  Failing case                      Fix                           Covered by                       State
===  ========  ================================  ============================  ===============================  ======
S1   High      If a bin advanced only on added   Every start of a lane,        ``+test=truncate``,              Open
               pixels, one dropped               dropped or not, takes a bin   ``+test=pixels``
               interferogram would move every    position. The added-pixel
               later interferogram of the lane   count serves only the mean
               into the next bin, so bins would  and the header
               mix super-pixels.                 (Specification 3.4).
S2   Medium    The stall figure of 381 cycles    Per-pass limit min((2 LANES   ``+test=stall``                  Open
               holds only once. Repeated in      - 1) ceil(1,280/LANES) - 710
               every pass, each pass takes       - 1,044, 1,280 - 1,044),
               1,425 cycles against a lane       which is 236 cycles with
               period of 1,281, and the lanes    three or four lanes and 166
               overrun.                          with two, and which holds
                                                 when repeated every pass
                                                 (Specification 4.4).
S3   Medium    FLUSH defined by time left        FLUSH is defined in start     ``+test=flush``                  Open
               interferograms already started    order. Each lane closes its
               but not yet added in either bin,  bin after every
               so the outcome could not be       interferogram that started
               checked.                          before the write has been
                                                 added or dropped.
S4   Medium    Settings read live let a write    ``ZPD_NOMINAL``,              ``+test=pixels``,                Open
               between an interferogram's        ``SPIKE_THRESHOLD`` and       ``+test=peaks``,
               window and its stage B, or a      ``REF_BANK`` are sampled at   ``+test=spread``
               ``COADD_PIXELS`` write inside a   each interferogram's start
               bin, split one interferogram or   and carried with it.
               one bin between two settings.     ``COADD_PIXELS`` is sampled
                                                 at each bin's first start,
                                                 and the bin closes when its
                                                 position reaches that size.
S5   Medium    A core reset is asynchronous to   No hardware fix. The          ``+test=resets``, in which the   Rule
               the reference SRAM's clock and    reference memory is           model invalidates the reference
               can write an arbitrary word.      undefined after a core        memory at every core reset and
               Registration then uses a          reset, and software loads it  the bench reloads it
               corrupted reference, and nothing  again before setting
               reports it.                       ``CONTROL.ENABLE``
                                                 (Specification 5.2). An RTL
                                                 simulation cannot show the
                                                 corruption, so this stays a
                                                 documented rule.
===  ========  ================================  ============================  ===============================  ======

S5 has no hardware fix, so it stays a documented rule in the Specification,
section 5.2, and in the Interface Description, section 7.1. Its bench run
shows that the rule is followed, not that the corruption is absent.
