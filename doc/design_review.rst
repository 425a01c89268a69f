.. ============================================================================
.. design_review.rst : design review findings and their coverage
.. ============================================================================

======================================
Stonefish-COADD Design Review Record
======================================

The plan of Stonefish-COADD was reviewed before any design work, from the
requirements and the plan alone. The review worked concrete cases through
it (area and pins against the floorplan, timing budgets across boundaries
and corners, clocks, power and the design's own hazards) and kept only
faults that a case could show. The plan was then fixed. A second review of
the fixed plan worked five further cases through bin bookkeeping, the
output contract, FLUSH, register sampling and the reference memory after a
core reset.

Each finding is open until the run or check that covers it has passed in
full. Each section lists the findings first and then the runs and checks
that now cover them, with the state of each. Bench runs are named by their
``+test`` entry and ran on the RTL in the sign-off bench check, where all
twelve of release 2.0 pass. Run records are cited by title. References to the Specification
are to the Stonefish-COADD Specification.

1 First Review
==============

The findings of the first review are listed below by identifier.

===  ========  ================================  ============================
ID   Severity  Failing case                      Fix
===  ========  ================================  ============================
R1   High      Metal1 rails and Metal5 tracks    Jogged stacks: Via1 to Via3
               both run east to west, and a row  on the rail, a Metal4 pad of
               is 9 tracks, so one rail in four  up to 0.84 um, and Via4 and
               lies on a reserved track. A       TopVia1 in the middle of the
               TopVia1 landing (0.62 um) there   free band (Specification
               touches the track, the stack is   8.5).
               dropped, and half the rails of a
               net float. Grid, IR drop and LVS
               fail.
R2   High      ``aresetn`` during a write whose  Holding registers without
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
R3   High      The input contract bounded only   Consecutive starts at least
     with two  starts n to n+LANES apart. With   ceil(1,280/LANES) apart. An
     lanes,    two lanes and ``ZPD_NOMINAL``     interferogram whose window
     medium    952, a spread interferogram       opens while registration
     with      followed by dense ones let a      runs is dropped and counted.
     three     later window overwrite the        Stage B waits for the last
               window 480 cycles into a          beat. Margins derived again
               710-cycle registration, giving a  (Specification 4).
               wrong shift with nothing
               counted. With three lanes stage
               B kept only 38 cycles of stall
               margin.
R4   Medium    SRAM input hold is 0.85 to 1.05   Each SRAM clock pin has its
               ns at slow. A scan flip-flop      own buffer from the trunk,
               beside the pin gives about 0.33   about 1 ns early at slow.
               ns, so about 975 pins miss hold   Delay cells in the channels
               by about 0.7 ns at slow, where    (about 1,500) are the
               the plan had budgeted hold only   fallback (Specification 7).
               at fast.
R5   Medium    After reset each lane's first     A lane flag records that the
               bin drains the accumulator's      accumulator holds a closed
               uninitialised contents as a bin.  bin not yet sent. A first
               After FLUSH the next first pass   pass with the flag clear
               sends a bin of zeros.             sends nothing (Specification
                                                 3.4).
R6   Medium    FLUSH under traffic ran a         FLUSH only closes the open
               1,044-cycle zeroing pass against  bin, and the next first
               about 236 spare cycles, so every  pixel sends it. A sending
               lane dropped one interferogram.   pass of its own runs only on
                                                 an idle lane.
R7   Medium    A bin sent whole holds the        Beats of different lanes
               output for 1,028 cycles, so       interleave. ``out_lane``,
               three lanes would need 3,084      ``out_header`` and
               cycles of every 1,280.            ``out_last`` are part of the
                                                 formatter's pin order, and
                                                 the packet and acceptance
                                                 contract are defined
                                                 (Interface Description 5,
                                                 Integration Notes 3).
R8   Low       The unit budgets summed to        Unit budgets restated to sum
               32,000 cells per lane and 4,400   to 37,000 and 4,000. Four
               shared, not 37,000 and 4,000.     lanes are built flat only if
               Four lanes come to about 152,000  the first synthesis fits one
               cells, over one sign-off level.   level (Specification 1.2 and
                                                 2).
R9   Low       A throughput mean over the whole  The ``interferogram_cycles``
               run includes the first            figure is the interval from
               interferogram's latency of about  the first retired
               2,180 cycles and reads 444.5      interferogram to the last,
               over 100, failing the 427 goal    divided by one less than
               at the true rate.                 their number.
===  ========  ================================  ============================

The runs and checks that cover the first review's findings are listed below.

===  ==============================================  ====================================
ID   Covered by                                      State
===  ==============================================  ====================================
R1   ``scripts/check_floorplan.tcl`` on the placed   Closed. Both checks pass, and the
     layout: rails without a stack 0 of 815.         whole sign-off run passes grid, IR
     ``scripts/check_rules.tcl`` on the routed       drop (0.11%) and LVS (Sign-off
     layout: 0 shapes on reserved tracks.            Runs)
     Sign-off grid, IR drop and LVS
R2   ``+test=resets`` (each reset alone and both,    Closed. Both runs pass
     in every cycle of a register and a
     reference transfer, with an access in the
     first cycle after each release) and
     ``+test=axi``
R3   ``+test=spread`` at ``ZPD_NOMINAL`` 72 and      Closed for three lanes, the built
     952 and lowered under traffic, with no          count. The run passes
     overrun. ``FIGURE buffer_hold_cycles`` 2,168
     and ``FIGURE window_hold_cycles`` 916
R4   SRAM clock offset and SRAM input hold from      Closed. Advance 0.62 to 1.08 ns at
     ``scripts/measure_clocks.tcl`` at both          slow and 0.22 to 0.51 ns at fast;
     corners, and sign-off hold in both modes        SRAM input hold +0.248 ns at slow
                                                     and +0.099 ns at fast; sign-off
                                                     hold met (Closure on the Fixed
                                                     Outline)
R5   ``+test=flush``: FLUSH after power-up and       Closed. Both runs pass on the RTL,
     after a core reset with nothing summed sends    and sign-off's gate simulation
     nothing. ``+test=resets``, which starts the     passes them on the synthesized and
     RTL from random register values                 the final netlist from random starts
R6   ``+test=flush`` under the sustained workload,   Closed. The run passes
     with no overrun and every bin accounted for
R7   Every run reassembles packets by                Closed. All eleven runs pass
     ``out_lane``. ``+test=workload`` allows no
     drop at the contract's spacing
R8   Cell count by unit in First Synthesis           Closed. 71,692 cells for three
     (LANES=3), sections 1 and 4, and the            lanes in the synthesis of the
     specification, section 1.2                      frozen RTL. Four lanes are not
                                                     built, because their SRAM stacks
                                                     do not fit
R9   ``+test=workload``: ``FIGURE                    Closed. 427 against the goal of 427
     interferogram_cycles`` 427
===  ==============================================  ====================================

2 Second Review
===============

The cases of the second review are listed below. Each is settled in the
Specification.

===  ========  ================================  ============================
ID   Severity  Failing case                      Fix
===  ========  ================================  ============================
S1   High      If a bin advanced only on added   Every start of a lane,
               pixels, one dropped               dropped or not, takes a bin
               interferogram would move every    position. The added-pixel
               later interferogram of the lane   count serves only the mean
               into the next bin, so bins would  and the header
               mix super-pixels.                 (Specification 3.4).
S2   Medium    The stall figure of 381 cycles    Per-pass limit min((2 LANES
               holds only once. Repeated in      - 1) ceil(1,280/LANES) - 710
               every pass, each pass takes       - 1,044, 1,280 - 1,044),
               1,425 cycles against a lane       which is 236 cycles with
               period of 1,281, and the lanes    three or four lanes and 166
               overrun.                          with two, and which holds
                                                 when repeated every pass
                                                 (Specification 4.4).
S3   Medium    FLUSH defined by time left        FLUSH is defined in start
               interferograms already started    order. Each lane closes its
               but not yet added in either bin,  bin after every
               so the outcome could not be       interferogram that started
               checked.                          before the write has been
                                                 added or dropped.
S4   Medium    Settings read live let a write    ``ZPD_NOMINAL``,
               between an interferogram's        ``SPIKE_THRESHOLD`` and
               window and its stage B, or a      ``REF_BANK`` are sampled at
               ``COADD_PIXELS`` write inside a   each interferogram's start
               bin, split one interferogram or   and carried with it.
               one bin between two settings.     ``COADD_PIXELS`` is sampled
                                                 at each bin's first start,
                                                 and the bin closes when its
                                                 position reaches that size.
S5   Medium    A core reset is asynchronous to   No hardware fix. The
               the reference SRAM's clock and    reference memory is
               can write an arbitrary word.      undefined after a core
               Registration then uses a          reset, and software loads it
               corrupted reference, and nothing  again before setting
               reports it.                       ``CONTROL.ENABLE``
                                                 (Specification 5.2). An RTL
                                                 simulation cannot show the
                                                 corruption, so this stays a
                                                 documented rule.
===  ========  ================================  ============================

The runs that cover the second review's cases are listed below.

===  ==============================================  ====================================
ID   Covered by                                      State
===  ==============================================  ====================================
S1   ``+test=truncate``: truncations, stray beats    Closed. Both runs pass
     and overruns, whose interferograms keep their
     bin positions. ``+test=pixels``: truncations
     inside bins of 16 pixels
S2   ``+test=stall``: the contract repeated in       Closed. The run passes
     every window, and a single 381-cycle stall,
     with no overrun
S3   ``+test=flush``: FLUSH at random points under   Closed. The run passes
     the workload, twice in a row, and when idle
S4   ``+test=spread``: ``ZPD_NOMINAL`` written       Closed. The three runs pass
     under traffic. ``+test=pixels``:
     ``SPIKE_THRESHOLD`` written under traffic and
     ``COADD_PIXELS`` written mid-bin.
     ``+test=peaks``: ``REF_BANK`` switched under
     traffic
S5   The documented rule. ``+test=resets`` and       Closed as a rule. Both runs pass.
     ``+test=flush``: the model invalidates the      The corruption itself can't be shown
     reference memory at every core reset and        in an RTL simulation
     fails any registration that uses it
     undefined, and the bench loads it again
     after each core reset before traffic
===  ==============================================  ====================================

S5 has no hardware fix, so it stays a documented rule in the Specification,
section 5.2, and in the Interface Description, section 7.1. Its bench run
shows that the rule is followed, not that the corruption is absent.

3 Review of Change 1
====================

Change 1 (Specification, section 11) was reviewed with the released design
in the same way, for faults in ordinary operation, at limits and mode
changes, and against the budgets and sign-off. The plan was then fixed.

===  ========  ================================  ============================
ID   Severity  Failing case                      Fix
===  ========  ================================  ============================
E1   High      The setting was first planned in  A register of its own,
               ``SPIKE_THRESHOLD[19:16]`` with   ``SPIKE_MIN_PIXELS`` at
               reset 1 and 0 stored as 1. After  0x04C, which release 1.0
               reset that register would read    leaves unmapped and its
               0x0001FFFF where release 1.0      bench never accesses.
               reads 0x0000FFFF, a threshold     ``SPIKE_THRESHOLD`` is
               write read back would gain bit    unchanged.
               16, and a write with strobes
               1100, which release 1.0 ignores,
               would store a value. Release
               1.0's register checks, and a
               driver that reads back its
               writes, would fail.
E2   Medium    A one-bit test enable carried to  The compare is folded into
               the spike unit changes the next   the descriptor's count at
               state of its ``hit`` and          the start: the count is
               ``value`` registers. Their        written as 0 when m is below
               fan-in cones take in the          the setting. The spike unit
               threshold subtractors and the     is not touched and no lane
               replace multiplexer, a few        gets a new flop.
               hundred cells a lane on a path
               that was 0.6 ns negative at the
               first synthesis, rebuilt from
               cells in free sites.
===  ========  ================================  ============================

The runs and checks that cover these findings are listed below.

===  ==============================================  ====================================
ID   Covered by                                      State
===  ==============================================  ====================================
E1   Release 1.0's bench, unchanged, as a second     Closed. The eleven runs of release
     bench of ``coadd_eco1``.                        1.0's bench and the twelve of the
     ``+test=spike_start``: reset value, a write of  patched bench pass on the patched
     0, byte strobes and read-back of the new        RTL in the sign-off of
     register                                        ``coadd_eco1``
E2   The ``[frozen]`` figures of ``coadd_eco1``      Closed. 385 cells added and 253
     (cells added, removed, resized, moved) against  removed, none resized or moved,
     the ECO record's estimate, and sign-off setup   all within the goals. No register
     and hold on the ECO layout                      of the spike unit changed. Setup
                                                     +0.285 ns, hold +0.020 ns
===  ==============================================  ====================================

4 Review of Release 2.0
=======================

The plan for release 2.0 (lane columns, spare cells, change 1 in the RTL)
was reviewed with the rest of the plan and release 1.0's measured figures,
for faults in ordinary operation, at limits and mode changes, and against
the budgets. Cell sizes and pin names were checked in the kit's LEF and
Liberty. The plan was then fixed.

===  ========  ================================  ============================
ID   Severity  Failing case                      Fix
===  ========  ================================  ============================
F1   Medium    The lane columns tile the core's  Regions never tile the core.
               whole width. The detailed placer  Each lane's region leaves a
               treats a region as a fence and    30 um band at each column
               pushes every other cell out of    boundary and the shared
               it, so with one region a column   zones free, and the regions
               the dispatch at the south-west    are removed once the
               (x < 972.7 um) is pushed to       placement stage has
               x = 972.7 um, inside lane 1's     legalized, so that every
               region, and no legal site is      later cell finds a legal
               left for the shared cells, the    site. The 90% measurement
               spares or any later buffer. A     is the gate.
               fence also leaves no room for
               the 10% that the bar allows.
F2   Medium    One 200 um grid puts nodes at     Clusters placed by row
               y = 700, 900, 1,100 and 1,300     area: at least two in each
               um, so the upper pin channel of   pin channel of each lane,
               every lane gets no cluster. A     about one per 260 um of
               point in lane 0's channel at      height in each strip beside
               (533, 1,186) um is 287 um from    the stacks, and the grid
               the nearest cluster, and its      only over the open area
               wire cannot cross the SRAMs,      south of the stacks. The
               about 1,070 um of route.          bound of about 150 um is
                                                 measured from every row
                                                 site along a path round the
                                                 SRAMs.
F3   Low       ``sg13g2_sdfrbp_1`` has pins D,   The plan names the
               SCE and SCD, not SE and SD. A     library's pins. The spare
               script that ties SE and SD by     check asserts that every
               name finds nothing, and SCE and   spare input other than CLK
               SCD float on silicon. Nothing     and RESET_B is on a
               else catches it: the outputs are  tie-low net.
               open, so no unknown reaches a
               port, and LVS matches the
               netlist as written.
===  ========  ================================  ============================

The review also noted that with every spare flop on ``clk`` a fix in the
register bridge would have no flop in its own domain. The two clusters
beside the bridge clock their flops from ``aclk``.

The runs and checks that cover these findings are listed below.

===  ==============================================  ====================================
ID   Covered by                                      State
===  ==============================================  ====================================
F1   The column share check on the placed and on     Closed. 99.97 to 100% of each
     the final layout, the unit picture, and a       lane's cell area in its column on
     legal detailed placement with every cell        both layouts, every shared unit
     placed                                          99.7% or more in its zone, and
                                                     check_placement clean at every
                                                     stage (Release 2.0, section 2).
                                                     Release 1.x's placement fails the
                                                     check at 79.2%, 71.4% and 86.6%
F2   The spare check on the final layout: count,     Closed. 86 clusters, four in each
     contents and the distance bound from every row  pin channel, farthest row site
     site                                            146.7 um from a cluster
                                                     (Release 2.0, section 3)
F3   The spare check, seen to fail once on a         Closed. 2,150 of 2,150 spare
     layout with one spare input left open           inputs on a tie-low net of their
                                                     own cluster; with
                                                     ``spare_c12_nand2_1/B`` left open
                                                     the check fails on that pin
===  ==============================================  ====================================

5 Review of Change 2
====================

Change 2 (Specification, section 12) was reviewed with the requirements and
the rest of the plan, for faults at limits, errors and mode changes and
against the budgets of a metal-only change. The slow Liberty limits of the
spare cells were read from the kit. The plan was then fixed.

===  ========  ================================  ============================
ID   Severity  Failing case                      Fix
===  ========  ================================  ============================
G1   High      A detect beside the register      The detect decodes exactly
               block decodes the register,       the bits that each lane's
               while a lane 1.7 to 2.1 mm away   descriptor samples, in the
               samples a staged copy. A write    same cycle. Release 2.0's
               of 0 at edge t and lane 2's       configuration bus has no
               start at t+1 give a descriptor    register stage, so one
               threshold of 0x0040 with a count  detect beside the register
               forced to 0, and spikes are       block serves the three
               added untested. A write of        lanes. The ECO stage asserts
               0x0040 over 0 gives a threshold   that every lane's control
               of 0 with a live count, and       reads each threshold bit
               every sample that differs from    from the register's own
               the mean is replaced.             buffer and inverter tree. A
               Equivalence fails if the patch    lane that sampled a staged
               decodes what the lane samples,    copy would get its own
               and the one-cycle window reaches  detect.
               silicon if it decodes the
               register.
G2   Medium    The ``[frozen]`` table compares   A committed digest of the
               the ECO with release 2.0's        released base (every cell's
               layout as make rebuilds it. A     master, placement and
               tool version that moves one       orientation, fill included,
               repair buffer by one site in the  and the TopVia1 and
               rebuild passes placement, base    TopMetal1 shapes) stops the
               layers and clock tree with 0      level when the rebuild
               cells moved, and the 2.1 metal    differs. A layer-by-layer
               masks then connect to a cell      comparison of the 2.0 and
               that sits elsewhere on the        2.1 GDS lists the changed
               released silicon.                 masks and fails on any
                                                 change outside Metal1 to
                                                 Metal5 and Via1 to Via4.
G3   Low       A 16-bit detect needs 15          The two forms of the detect
               two-input merges and a cluster    were built and compared on
               offers seven, so the two          routed lengths and spares
               clusters nearest the register     within reach, and the detect
               block hold too few. Its nets to   takes three clusters (71, 72
               the lanes are about 1.1, 2.1 and  and 24). Each flag net is
               2.6 mm routed, not the            driven by its cluster's
               straight-line figures first       ``sg13g2_buf_4``, and the
               given, and a 2.6 mm net is about  three are routed about 0.78,
               0.5 pF, over the 0.3 pF limit of  1.73 and 2.35 mm
               ``nor2_2``, ``a21oi_1``,          (Specification 12.3).
               ``o21ai_1``, ``mux2_1`` and
               ``xor2_1`` at the slow corner.
===  ========  ================================  ============================

G1 rests on the plan's rule that a bus over about 1.5 mm gets one more
register stage (Specification, section 7). Release 2.0's configuration bus
has none, so the failing case is a hazard of the plan's wording and not of
the layout. The fix and its run stand. The review also found sound the
reset (threshold 0xFFFF, first pixel at m = 0), scan shift (no new flop and
no change to the chains), the cell budget of both forms, setup of about
3.9 ns on the longest new path against 7.46 ns, hold at fast, antennas
fixed by routing, the reserved Metal5 tracks, and the ``[frozen]`` keep
list for a spare rewire.

The runs and checks that cover these findings are listed below.

===  ==============================================  ====================================
ID   Covered by                                      State
===  ==============================================  ====================================
G1   The run ``spike_zero`` (its part                Closed. ``spike_zero`` passed in the
     ``spike_race``), which moves a write of 0, and  closure run of change 2, every lane
     one of a nonzero value over 0, cycle by cycle   switching from the old to the new
     against a start in each lane and accepts only   value at one start delay; it failed
     one value's outcome (Specification 12.6).       with the zero term dropped and with
     Equivalence of the ECO netlist with the         the detect or the stored threshold
     patched RTL in the sign-off of ``coadd_eco2``.  one cycle late. Equivalence passed,
     The ECO stage's assertion on the lanes'         and the assertion held
     threshold bits
G2   The base digest comparison, seen to fail once   Closed. The digest check passed on
     on a start with one cell moved. The GDS layer   every rebuild of release 2.0, CI's
     comparison, seen to fail once on a GDS with a   and the closure run's included, and
     changed base layer                              failed on a DEF with one cell moved
                                                     by one site. The GDS comparison
                                                     passed on release 2.1 with nine
                                                     metal and via masks changed and
                                                     failed on test GDS files with an
                                                     Activ or TopMetal1 shape added
G3   The run record of change 2 (gates, clusters     Closed. Three clusters for the
     used, the new nets' routed lengths and          detect and a ``buf_4`` for each
     drivers). Sign-off slew, capacitance and setup  flag net of 0.78, 1.73 and 2.35 mm;
     on the ECO layout                               sign-off electrical passed with no
                                                     miss, and setup at +0.750 ns
===  ==============================================  ====================================

6 Review of Release 3.0
=======================

The plan of release 3.0 (Specification, sections 5.5, 8.6 and 13) was
reviewed with the requirements and the rest of the plan, for faults at
limits, errors and mode changes and against the budgets of the clock tree,
the new clock gates and the timing views. The kit's Liberty for the gate
and buffer cells, the flow's settings and release 2.x's records were read.
The plan was then fixed.

===  ========  ================================  ============================
ID   Severity  Failing case                      Fix
===  ========  ================================  ============================
H1   High      A gate that drives its group      Every gate's output net gets
               directly breaks the gate cell's   its own subtree within the
               0.3 pF limit (134 registers a     limits. The gated subtrees
               gate on average, 0.37 pF of       are built first and measured
               clock pins before wire) and the   at slow, each gate's clock
               150 ps clock-pin slew limit at    pin is attached to the node
               about nine registers. The plan    whose arrival is the leaf
               placed each gate's clock pin      target less that delay, and
               earlier by its subtree's delay    the taps' subtrees are built
               before the subtree existed, and   last.
               a tree builder given a list of
               tap nets builds no tree behind a
               gate that is not listed.
H2   Medium    The flow's hold repair works      Hold at fast at least +0.06
               only below +0.04 ns, and          ns in sign-off, the repair
               sign-off reads about 11 ps under  target above that plus the
               the flow. Release 2.0's worst     flow-to-sign-off gap. A gate
               fast endpoint (+0.083 ns) is an   whose registers launch into
               ingest write register into an     SRAM inputs is balanced at
               SRAM input, in a group that       fast as well, or its group
               would be gated, and a gate's      stays ungated with the
               delay grows more from fast to     reason.
               slow than a buffer's, so a
               branch balanced at slow is 0.04
               to 0.06 ns early at fast.
H3   Medium    A registered enable loads one     A gate's enable is its
               cycle late: with four pixels a    group's load condition in
               bin, each bin of a descriptor     the same cycle, taken
               gate with a registered enable     combinationally from
               leaves as three pixels and one,   registers; a registered
               and the last pixel is never       enable is computed one cycle
               tested. Equivalence with the      ahead. The final netlist is
               edited RTL cannot see it.         proved equivalent to a
                                                 synthesis of release 2.1's
                                                 RTL, the gates proved as
                                                 enables.
H4   Medium    Each SRAM clock buffer needs its  The SRAM clock buffers of
               input about 1.15 ns before the    each stack and the largest
               leaves, above a lane tap, so it   gates' early feeds get
               hangs on the lane's branch with   branches of their own in the
               0.5 to 1.0 mm of wire: 0.4 to     designed tree, with equal
               0.9 pF on nets capped at 0.25     levels.
               pF, which unbalances the
               branches. The largest gates need
               the same early point.
H5   Low       The merge's output and skid       Every port arc of release
               groups are gated with enables     3.0's timing views is
               that include ``out_ready``, so    compared with release 2.1's,
               that port's budget ends at a      and each change is stated
               gate's enable pin, clocked        for the chip.
               earlier than the leaves, and the
               port arcs change one by one, not
               only by the new mean arrival.
===  ========  ================================  ============================

The review also found sound the setup of same-cycle enables against the
early gate clock (5 ns or more of slack), enable hold at fast, the
four-state run (new enables come from reset registers or are masked), scan
shift (the test enable on ``scan_en``), the asynchronous resets, FLUSH and
register writes near a start, back-pressure through the skid, the clock
power arithmetic (a gate costs about 0.015 pJ a cycle at typical), the
trunk layers against the reserved tracks, and the SRAM clock advance window
against release 2.0's figures.

The runs and checks that cover these findings are listed below; the
figures are from the closure run of release 3.0 (Release 3.0, section 6.2).

===  ==============================================  ====================================
ID   Covered by                                      State
===  ==============================================  ====================================
H1   Sign-off's clock and electrical checks on       Open in part. Every gate's output
     every gated net. The clock script's leaf mean   net has its own subtree within the
     behind each gate against the free mean at       limits: sign-off's clock and
     both corners                                    electrical checks passed. The
                                                     ordered build (gated subtrees first,
                                                     gate pins attached by measured
                                                     delay) was made in the designed
                                                     trees of attempts 2 and 3, which
                                                     missed other clock targets, and is
                                                     not in the release. The tree
                                                     builder's tree, its heavy nets
                                                     split and its buffers resized on
                                                     global routes, meets the skew at
                                                     both corners (0.337 and 0.183 ns);
                                                     the gate leaf means lie at -0.044
                                                     to +0.216 ns of the free mean at
                                                     slow and -0.031 to +0.128 ns at
                                                     fast, held only through the skew
H2   Sign-off hold at fast in both modes. The        Closed. Hold at fast signs off at
     SRAM input endpoints and the scan links         +0.0783 ns in both modes, against
     between gates, at fast, from                    +0.06 ns. The ECO stage repairs
     ``scripts/hold_links.tcl`` on sign-off's        below +0.07 ns, the outputs with
     parasitics                                      0.03 ns and the scan inputs with
                                                     0.12 ns more in hand, the gaps by
                                                     which the flow's port reference
                                                     differs from sign-off's. The
                                                     ingest write data groups are gated
                                                     but not balanced at fast by a step
                                                     of their own; their SRAM inputs,
                                                     and every other, sign off at +0.116
                                                     ns or more at fast, and the 2,535
                                                     scan links across gates or from
                                                     ports at +0.0783 ns or more (the
                                                     worst is the block's worst hold),
                                                     listed in the record
H3   ``make equiv-release``: the final netlist       Closed. The proof passed on the
     proved against a synthesis of release 2.1's     final netlist, registers paired,
     RTL, the gates read as enables. The locked      and failed on a netlist with one
     bench                                           gate's enable one cycle late and on
                                                     one with an enable taken from
                                                     another group. The locked bench
                                                     passed all twelve runs
H4   The capacitance of every upper-tree net at      Open in part. Each SRAM clock
     slow, the arrival at each tap and the SRAM      buffer stands beside its tap and
     clock advance per macro at both corners         drives its SRAM's wire, so no tree
     (``scripts/measure_clocks.tcl``)                net carries a stack's wire; the
                                                     advance is 0.666 to 0.959 ns at
                                                     slow, in the window. The buffers
                                                     have no branches of their own in a
                                                     designed tree (attempts 2 and 3 gave
                                                     them that, and missed other
                                                     targets). The tree builder's upper
                                                     nets above 0.17 pF on the placement
                                                     estimate are split between their
                                                     driver and a copy, and the largest
                                                     carries 0.238 pF against 0.25 pF
H5   ``make views``, every port arc compared with    Closed. The comparison ran on the
     release 2.1's by ``scripts/port_arcs.py``; the  views of the closure layout: 6,705
     integration notes' release 3.0 section          of 9,096 records moved, each in one
                                                     of 640 stated groups
                                                     (``doc/port_arc_changes.tsv``), and
                                                     the notes state them by port; it
                                                     failed once on a view with one arc
                                                     changed and not stated, and again on
                                                     the new layout's views against the
                                                     first closure's statement
===  ==============================================  ====================================

7 Review of Release 4.0
=======================

The plan of release 4.0 (Specification, sections 5.1, 7 and 7.2) was
reviewed with the requirements and the rest of the plan, hunting faults at
the budgets and at the limits and mode changes of the new speed grade: the
SRAM windows with OCV, the clock-gate enables against early gate clocks,
the port paths, the crossings, hold at fast, and area in the fixed outline.
The kit's SRAM and cell Liberty, the constraints, the accumulator and merge
RTL and release 3.0's records were read. The plan was then fixed.

===  ========  ==================================  ==================================
ID   Severity  Failing case                        Fix
===  ========  ==================================  ==================================
J1   High      The core is 4.2244 mm2 and release  Utilization stays within 61 to 63%
               3.0 routes at 62.80%, so 63%        with the outline fixed. The area
               leaves about 8,450 um2, about 122   that RTL changes and repair add is
               scan flip-flops. Registering the    estimated for each class before it
               interpolator's coefficients (384    is built, and moving logic across
               flip-flops, 26,480 um2) would give  registers or a proved multicycle
               63.43%, and release 3.0's hold      path comes before new register
               repair once reached 63.20% alone.   banks.
J2   High      At slow the SRAMs' ``A_ADDR`` hold  Addresses and data keep their
               is 0.85 to 0.94 ns and ``A_DIN``    logic and wire from the launching
               1.05 to 1.08 ns. An address         registers; only enables and write
               register beside the pin gives hold  enables may come from registers
               slack of about A - 0.79 ns, -0.11   beside each stack. SRAM input hold
               to -0.19 ns at the advance floor    at least +0.06 ns at fast and 0 at
               of 0.6 ns.                          slow.
J3   Medium    The accumulator read needs A of at  The read from each accumulator
               least 0.78 ns in one cycle (6.82    SRAM to its capture registers is
               ns of access with derate, 0.31 ns   timed as two cycles, which the
               of capture setup, 0.23 ns of        schedule allows, with its reason
               uncertainty, 0.09 ns of clock       and a bench assertion that the
               OCV); the earliest gate leaf and    read data stands until it is
               the routed advance's spread take    taken.
               it negative.
J4   Medium    ``out_ready`` reaches the enables   The budget at the gate enables is
               of the merge's output and skid      stated with the gate clock's lead
               gates, whose clock pins lead the    and setup. The output stage may be
               leaves by 0.7 to 1.1 ns, so of the  rebuilt so that ``out_ready``
               port's 2.24 ns only 0.9 to 1.4 ns   loads only free-clock registers
               are left for the input buffer and   beside its pin, keeping the
               logic. Release 1.x's worst path,    protocol, beat order and
               ``out_ready`` to ``out_data``,      registered outputs.
               would be about -0.12 ns at 6.667
               ns.
===  ========  ==================================  ==================================

The review also found sound the 256x64 and 64x64 reads (+1.1 ns at an
advance of 0.6 ns), SRAM input setup at an advance of 1.1 ns, the SRAM and
gate pulse widths, every other gate enable (4 ns or more), the input ports
(about +2 ns), the outputs (about +0.9 ns), the ``aclk`` to ``clk``
crossing at 6.667 ns (+0.61 ns), the reset's minimum length, hold at the
read capture registers at fast, IR drop and the cycle contracts.

The runs and checks that cover these findings are listed below; the
figures are from the closure run of release 4.0 (Release 4.0, section 6).

===  ==============================================  ==============================================
ID   Covered by                                      State
===  ==============================================  ==============================================
J1   The floorplan check on the final layout, and    Met. No RTL change and no register bank was
     the split of cell area by cause                 needed. The closure layout routes at 62.98%,
     (``scripts/area_by_cause.py``)                  7,517 um2 above release 3.0 (synthesis at the
                                                     new period and setup repair most), 0.02 points
                                                     under the bound (Release 4.0, section 3)
J2   Sign-off hold at both corners, with the SRAM    Met. Addresses and data keep release 3.0's
     input endpoints in the record, and the clock    logic and wire, since no SRAM input fell short
     script's SRAM input hold figures                of setup. SRAM input hold in sign-off is
                                                     +0.072 ns at fast and +0.314 ns at slow
                                                     (``scripts/hold_links.tcl``), and +0.076 and
                                                     +0.328 ns by the clock script
J3   Sign-off setup and hold of the accumulator      Closed. The reads sign off at +6.772 ns of
     reads with the exception; the window checks of  setup and +1.752 ns of hold at fast. The
     ``tests/accum_window.sv`` (``make               window checks passed on 49,152 captures and
     accum-window``), failing on a schedule that     failed on ``tests/cases/take_early.patch``,
     takes the data a step early                     which is also a sign-off fault
J4   Sign-off setup on every ``out_ready`` path,     Met without rebuilding the output stage:
     the locked bench's back-pressure runs and the   ``out_ready`` signs off at +0.340 ns into the
     mutants                                         merge's pointer and +0.433 and +0.484 ns into
                                                     the skid and output gates' enables; the bench
                                                     passed, and the mutants were caught as at
                                                     release 3.0 (30 of 30, 18 of 20)
===  ==============================================  ==============================================
