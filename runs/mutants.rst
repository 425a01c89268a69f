.. ============================================================================
.. mutants.rst : tests for the mutants that the bench did not catch
.. ============================================================================

=================
Surviving Mutants
=================

The sign-off mutants check of the frozen RTL caught 27 of 30 mutants drawn
over all modules and 17 of 20 in control logic, which meets both bars. Six
survived (draws 8, 15, 29, 92, 100 and 103). Each was read against the RTL
again and given a test where one can see it. Four are caught by checks on
the SRAM macro pins, which run as an extra bench (section 3), and two
cannot change any output. The draw itself (seed, count and settings) is as
it was, and the RTL is unchanged.

1 Survivors
===========

The survivors, the test added for each and the run that catches it are
listed below. Runs are named as the sign-off command names them, and those
with ``memory_watch`` in their names belong to the extra bench of section 3.

=====  ==========================================  ====================================  ============================================
Draw   Change                                      Test                                  Caught by
=====  ==========================================  ====================================  ============================================
8      Lane 0 pong read enable also high in a      No macro write with its read enable   ``coadd_tb.test=backlog,seed=11,memory_watch``
       write (write-through)                       high
15     A register access to the reference is       Reference macro writes equal the      ``coadd_tb.test=backlog,seed=11,memory_watch``
       launched in every free slot until it is     register writes to ``REFERENCE``
       done
92     ``pend_q`` set in every cycle, so one       As for 15                             ``coadd_tb.test=flush,seed=5,memory_watch``
       stray access follows each core reset
100    Lane 2 pong enabled in every cycle          No buffer word read in two cycles in  ``coadd_tb.test=backlog,seed=11,memory_watch``
                                                   a row, and the ``backlog`` run
29     Lane 0 hand-over carry into bits 29:20      None possible, see section 4          Not caught, equivalent
       has bit 1 stuck at 1
103    Lane 1 ``left_q`` loaded in every search    None possible, see section 4          Not caught, equivalent
       cycle, not only with ``corr_valid``
=====  ==========================================  ====================================  ============================================

The first failing line of each caught mutant's run in ``final3_extra`` was:

::

   8    ERROR memory coadd_tb.dut.g_lane[0].u_lane.u_ingest.u_pong.g_256x64.u_macro.u_memory_watch
        (21902970): write with the read enable high, so the read data changes
   15   ERROR cycle 19837 (152586204): reference memory written 320 times for 64 register writes
   92   ERROR cycle 44916 (345493872): reference memory written 257 times for 256 register writes
   100  ERROR memory coadd_tb.dut.g_lane[2].u_lane.u_ingest.u_pong.g_256x64.u_macro.u_memory_watch
        (388446): buffer word 0 read in two cycles in a row

2 Why the ports do not show four of them
========================================

Mutant 8 makes the lane 0 pong macro read during each write, so its read
data follows the written word. Stage B reads a buffer only while it owns
it and ingest writes it only while ingest owns it, and the buffer is freed
at ``pass_done``, after its last read. Every capture of buffer data comes
after a read of that buffer in the same pass, so the changed read data is
never taken.

Mutants 15 and 92 add reference macro accesses in slots that no lane uses.
A repeated write stores the same half word again, and a repeated read
returns data that nobody takes. The stray access after a core reset repeats
the last register access, whose data is already in the memory, and the
Interface Description (section 7.1) leaves the reference undefined after a
core reset in any case. The extra ``bus_done`` pulses end within
``REF_LATENCY`` cycles of the first, and the four-phase handshake across
the clocks takes longer than that before the next access can arrive.

Mutant 100 keeps the lane 2 pong macro reading ``buf_addr`` in every cycle
that it is not written. The interpolator takes a buffer word in the step
after its read. A stall between the two would let the mutant read another
word only if ``buf_addr`` had moved on to the next word, which happens only
after the read of step 0 in a pass with whole-sample shift 6, whose first
sample (s - 3) is the last of its word. The word is then taken in step 1,
and ``stage_advance`` falls only in step 0 (header due) and in the beat
steps from 12 on. A stall in step 0 comes before that step's read.

The ``backlog`` run of the main bench was written for exactly this case.
Every interferogram has shift S = 96 (s = 6), bins hold one pixel, and
``out_ready`` falls a few beats before the end of each packet of lane 2 and
stays low for 400 cycles, so the next pass waits in step 0 with its header
due. A build with a probe on the
lane's internal signals (not kept) counted five pong passes of lane 2 with
s = 6 and 654 stalled cycles in their step 0 (seed 11). With mutants 8, 15,
92 and 100 the run gave the same result at the ports as without:

::

   NOTE cycle 20050: interferograms 33, truncated 0, overruns 3, stray 0, bins 33, spikes 0
   BENCH PASS

3 Memory checks
===============

The four mutants change only what the SRAM macros see, so the checks sit on
the macro pins. ``tb/memory_watch.sv`` holds the checker, and
``tests/memory_binds.sv`` binds it to every SRAM macro. It tells the
buffers (``u_ingest``) and the reference (``u_reference``) apart by their
instance paths, which the RTL, the mutated design and the synthesized
netlist share. The checks are listed below, with their source.

=================================================  ===================================================
Check                                              Source
=================================================  ===================================================
A write never has the read enable high             Microarchitecture, section 3 (``sram_1p``: a write
                                                   leaves ``rdata`` unchanged)
A buffer never reads one word in two cycles in a   Microarchitecture, section 5.5 (buffer reads, one
row                                                word every four cycles; a stall issues no access)
The reference macro is written once for each       Interface Description, section 6.2, and
register write to ``REFERENCE``, and never else    Microarchitecture, section 4.2
=================================================  ===================================================

The bench compares the write count after every quiet stretch and at its
end, and takes the count afresh after a reset episode that cuts a
reference write, since such a write may or may not be made. It fails when
the bound checks do not find six buffer macros and one reference macro.

The design check refuses a bind in the design's own bench (a first try
with the binds in the bench files of ``design.json`` gave the line below),
so the main bench keeps to the ports and the memory checks run as an extra
bench, which the sign-off configuration must list:

::

   fail bench/inside: 3 places where the bench reaches inside the design:
   tb/memory_watch.sv:104 bind RM_IHPSG13_1P_256x64_c2_bm_bist, ...

::

   [[extra_bench]]
   top       = "coadd_tb"
   files     = ["tb/memory_watch.sv", "tests/memory_binds.sv", "tb/coadd_model.sv",
                "tb/coadd_stimulus.sv", "tb/axi_master.sv", "tb/coadd_tb.sv"]
   plusargs  = ["+test=workload +seed=1 +memory_watch", "+test=flush +seed=5 +memory_watch",
                "+test=resets +seed=10 +verilator+rand+reset+2 +verilator+seed+10 +memory_watch",
                "+test=backlog +seed=11 +memory_watch"]
   timescale = "1ns/1ps"

An extra bench counts for the coverage and mutants checks but not at a
release, where the figures of the main bench alone apply (90% and 85%).
The same four runs pass in the simulator with the kit's four-state models.

4 Equivalent survivors
======================

Mutant 29 sets bit 1 of ``pick_carry_q``, the carry into bits 29:20 that
the hand-over adds. A carry of 0 or 1 becomes 2 or 3, so every lag gains
the same 2^21, and the peak search and the fit use only differences of the
sums. Lags would differ only where the true carry is 2. That needs bits
19:10 of both the sum and the carry vector of the last accumulate to be all
ones, so the product's sum and carry rows would have to be 1 together at
bits 10 to 18. ``tests/lag_carry.py`` models the product tree of
``lag_unit`` bit for bit (checked against 50 exact 128-term sums) and tried
every pair of sample and reference:

::

   lag_carry: the model matches 50 exact 128-term sums
   lag_carry: 0 of 4294967296 pairs have both rows set at bits 10,11

The carry is therefore never 2, and mutant 29 changes no output. With
``--bits 10`` the same search finds 5,378,048 of 44,302,336 pairs (``--step
97``) and exits 1, so the search does report what it finds.

Mutant 103 loads ``left_q`` from ``work_q`` in every search cycle where
``new_peak`` holds, valid or not. Between two valid cycles ``corr_value``
holds the last sum, which is never greater than ``best_q``, so
``new_peak`` holds only before the first valid cycle (``lag_q`` = 0). The
loads it adds then take the ``work_q`` that the first valid cycle loads
again, so ``left_q`` is the same when the search ends.

5 Runs
======

The runs of the mutants check are compared below. Each had a fresh output
folder, named in the first column.

==============================  ============================  ========  ========  =======================
Run                             Configuration                 All       Control   Survivors
==============================  ============================  ========  ========  =======================
Before (``coadd/bench_mut``)    ``signoff/coadd.toml``        27 of 30  17 of 20  8, 15, 29, 92, 100, 103
``final3_main``                 ``signoff/coadd.toml``        27 of 30  17 of 20  8, 15, 29, 92, 100, 103
``final3_extra``                with the extra bench above    29 of 30  19 of 20  29, 103
==============================  ============================  ========  ========  =======================

Both final runs passed design, bench, coverage and mutants, and
``final3_main`` also lock. The main bench's runs now take 6.4 s of
simulation together (5.9 s before the ``backlog`` run). Gate-level
simulation of the changed main bench passed on both netlists (``gatesim1``,
22 of 22 runs). The extra bench was not run on the netlists.
