.. ============================================================================
.. microarchitecture.rst : unit boundaries and internal interfaces
.. ============================================================================

===================================
Stonefish-COADD Microarchitecture
===================================

This document gives the boundaries between the RTL units of ``coadd`` and
the signals that cross them. The external behaviour is defined by the
Stonefish-COADD Specification and the Interface Description. All core
logic runs on ``clk`` with the synchronized core reset ``rst_core_n``
(active low, asserted asynchronously). The AXI side runs on ``aclk`` with
``rst_axi_n``.

1 Parameters and package
========================

``coadd_pkg`` holds the shared constants.

=====================  =======  =============================================
Name                   Value    Meaning
=====================  =======  =============================================
``LANES``              3        Lanes (parameter of ``coadd``, 2 to 4)
``SAMPLES``            1024     Samples in an interferogram
``BEATS``              256      Input beats in an interferogram
``WIN_WORDS``          36       Window length in 64-bit words
``REF_LATENCY``        4        Cycles from a served reference slot to data
=====================  =======  =============================================

2 Top level
===========

2.1 Ports of ``coadd``
----------------------

The port list below is fixed. Every ``axi_*`` port is on ``aclk``; every
``in_*`` and ``out_*`` port is on ``clk``.

=====================  ===  =====  ==========================================
Port                   Dir  Width  Use
=====================  ===  =====  ==========================================
``clk``                in   1      Core clock, from the ``aclk`` rate up to 150 MHz
``rst_n``              in   1      Core reset, asynchronous, active low
``aclk``               in   1      AXI4-Lite clock, 65 MHz
``aresetn``            in   1      AXI4-Lite reset, asynchronous, active low
``test_mode``          in   1      Test mode (reset synchronizer bypass)
``scan_en``            in   1      Scan shift enable, also clock gate test
``scan_in``            in   16     Scan chain inputs (unused in RTL)
``scan_out``           out  16     Scan chain outputs (tied low in RTL)
``in_valid``           in   1      Input beat valid
``in_start``           in   1      Beat 0 of an interferogram
``in_dir``             in   1      Scan direction, sampled with ``in_start``
``in_tag``             in   16     Pixel tag, sampled with ``in_start``
``in_data``            in   64     Four samples, sample 4j+k in [16k+15:16k]
``out_valid``          out  1      Output beat valid
``out_ready``          in   1      Formatter accepts the beat
``out_data``           out  128    Header, or sums 4j+k in [32k+31:32k]
``out_lane``           out  2      Lane that made the beat
``out_header``         out  1      Beat is a header
``out_last``           out  1      Final beat of a bin
``axi_awaddr``         in   12     Write address
``axi_awvalid``        in   1
``axi_awready``        out  1
``axi_wdata``          in   32
``axi_wstrb``          in   4
``axi_wvalid``         in   1
``axi_wready``         out  1
``axi_bresp``          out  2
``axi_bvalid``         out  1
``axi_bready``         in   1
``axi_araddr``         in   12
``axi_arvalid``        in   1
``axi_arready``        out  1
``axi_rdata``          out  32
``axi_rresp``          out  2
``axi_rvalid``         out  1
``axi_rready``         in   1
=====================  ===  =====  ==========================================

2.2 Hierarchy
-------------

::

   coadd
     reset_sync u_rst_core, u_rst_axi
     coadd_axi        u_axi        (aclk)
     coadd_regs       u_regs
     coadd_dispatch   u_dispatch
     coadd_reference  u_reference  (sram_1p 256x64)
     coadd_lane       g_lane[k].u_lane
       lane_ingest      u_ingest     (sram_1p 256x64 ping, pong; 64x64 window)
       lane_ctrl        u_ctrl
       lane_correlator  u_correlator
         lag_unit       g_lag[j].u_lag
       lane_peak_fit    u_peak_fit
       lane_interp      u_interp
       lane_spike       u_spike
       lane_accum       u_accum      (sram_1p 512x64)
       lane_outbuf      u_outbuf
     coadd_merge      u_merge

3 Wrappers
==========

============  ==================================================================
Module        Ports and behaviour
============  ==================================================================
sram_1p       ``#(WORDS, BITS)``; ``clk``, ``cs``, ``we``, ``addr``,
              ``wdata``, ``wmask``, ``rdata``. A read (``cs`` and not ``we``)
              at a clock edge gives ``rdata`` after that edge, held until the
              next read. A write leaves ``rdata`` unchanged. Instantiates
              RM_IHPSG13_1P_{WORDS}x{BITS}_c2_bm_bist with BIST pins tied
              inactive and ``A_DLY`` tied to 1.
clock_gate    ``clk``, ``enable``, ``test_enable``, ``gclk``: sg13g2_slgcp_1
              (GATE, SCE, CLK, GCLK).
sync_2ff      ``#(WIDTH)``; ``clk``, ``rst_n``, ``d``, ``q``: two flip-flops.
reset_sync    ``clk``, ``rst_n_in``, ``test_mode``, ``rst_n_out``:
              asynchronous assertion, release after two edges, and the pin
              itself when ``test_mode`` is high.
============  ==================================================================

4 Shared units
==============

4.1 Dispatch to lanes
---------------------

``coadd_dispatch`` registers the input pins, counts beats and gives each
lane these signals, all registered (one cycle after the pin register):

=====================  =====  ================================================
Signal                 Width  Meaning
=====================  =====  ================================================
``lane_start[k]``      1      Beat 0 of a new interferogram for lane k
``lane_beat[k]``       1      A beat for lane k (also high with its start)
``beat_index``         8      Beat number 0 to 255 (shared by all lanes)
``beat_data``          64     Beat data (shared)
``beat_tag``           16     Tag, valid with a start
``beat_dir``           1      Direction, valid with a start
``lane_abort[k]``      1      Lane k's interferogram in reception is cut
                              short by a start (truncated)
=====================  =====  ================================================

Starts are taken only while ``CONTROL.ENABLE`` is set. A start advances the
round-robin pointer whatever the lane then does with it. Beats outside an
interferogram are counted (``stray``). A start before beat 255 gives
``lane_abort`` to the lane in reception in the same cycle as the next
``lane_start``, and a ``truncated`` event.

4.2 Reference memory
--------------------

``coadd_reference`` keeps a free-running slot counter ``ref_slot`` (0 to 3,
broadcast). In a cycle where ``ref_slot == k`` and ``ref_req[k]`` is high,
it takes ``ref_addr[k]`` (8-bit word address: bank * 64 + direction * 32 +
word). The word appears on the shared ``ref_rdata`` (64 bits) with
``ref_rvalid[k]`` high exactly ``REF_LATENCY`` cycles later. A register
access uses any slot whose lane's ``ref_req`` is low (slot 3 always, with
three lanes). ``coadd_regs`` reaches the memory in 32-bit halves through
the reference's ports ``bus_req``, ``bus_write``, ``bus_addr`` (9: word and half), ``bus_wdata``
(32), ``bus_wstrb`` (4), and gets ``bus_done`` and ``bus_rdata`` (32)
back, ``REF_LATENCY`` cycles after the slot.

4.3 Merge
---------

Each lane offers ``lane_out_valid``, ``lane_out_data`` (128),
``lane_out_header`` and ``lane_out_last`` and takes ``lane_out_ready``.
``coadd_merge`` takes at most one beat per cycle, round-robin, and drives
the output through a skid buffer so that ``out_ready`` reaches only
registers.

4.4 Registers
-------------

``coadd_regs`` holds the core-side registers. It gives dispatch
``cfg_enable``, and the lanes ``cfg_coadd_pixels`` (5 bits, 1 to 16),
``cfg_zpd_nominal`` (10 bits), ``cfg_spike_threshold`` (16),
``cfg_ref_bank`` (2) and the one-cycle pulse ``flush``. ``CONTROL.CLEAR``
clears the counters inside ``coadd_regs`` and reaches no lane. It counts
the event pulses that dispatch and the lanes give (``ev_truncated``,
``ev_stray``, and per lane ``ev_accepted[k]``, ``ev_overrun[k]``,
``ev_bin[k]``, and ``ev_spikes[k]`` with ``ev_spike_count[k]`` (11)), and
shows each lane's ``lane_busy[k]`` in ``LANE_BUSY``. ``coadd_axi`` is the
AXI4-Lite slave and the clock-domain bridge, and gives ``coadd_regs`` one
access at a time on ``reg_req``, ``reg_write``, ``reg_addr`` (word
address, 10 bits), ``reg_wdata`` and ``reg_wstrb``, answered by
``reg_done`` and ``reg_rdata``.

5 Lane
======

5.1 Lane boundary
-----------------

``coadd_lane`` (parameter ``LANE``) has the ports listed below. It takes
no ``cfg_enable``, which dispatch applies, and no counter clear.

==================================  ===  =====================================
Ports                               Dir  Use
==================================  ===  =====================================
``clk``, ``rst_n``, ``scan_en``     in   Core clock, core reset, clock gate
                                         test enable
``lane_start``, ``lane_beat``,      in   Dispatch signals of 4.1 for this
``lane_abort``, ``beat_index``,          lane
``beat_data``, ``beat_tag``,
``beat_dir``
``cfg_coadd_pixels``,               in   Configuration and ``flush`` of 4.4
``cfg_zpd_nominal``,
``cfg_spike_threshold``,
``cfg_ref_bank``, ``flush``
``ref_slot``, ``ref_rvalid``,       in   Reference signals of 4.2
``ref_rdata``
``ref_req``, ``ref_addr``           out
``lane_out_valid``,                 out  Merge signals of 4.3
``lane_out_data``,
``lane_out_header``,
``lane_out_last``
``lane_out_ready``                  in
``ev_accepted``, ``ev_overrun``,    out  Event pulses of 4.4, and the lane
``ev_bin``, ``ev_spikes``,               holds an interferogram, a bin or a
``ev_spike_count``, ``lane_busy``        beat (``lane_busy``)
==================================  ===  =====================================

Dispatch may sit about 1 mm away, so the lane registers its
start, beat, abort, index, tag, direction and data once more on entry. The
units below see only these registered copies.

5.2 Ingest and buffers
----------------------

``lane_ingest`` holds the ping and pong buffers (256x64) and the window
(64x64), and multiplexes their ports:

* Writes: ``lane_ctrl`` gives ``buf_we``, ``buf_wsel``, ``win_we`` and
  ``win_waddr`` (6), and the lane's input register gives ``beat_index`` and
  ``beat_data``. Each beat of an accepted interferogram goes to address
  ``beat_index`` of the named buffer. A beat in the window (beats (Z-72)/4
  to (Z-72)/4 + 35, Z sampled at the start) also goes to the next window
  address in the same cycle. Writes pass through launch registers beside
  the macros.
* Window read port for the correlator: ``win_re``, ``win_addr`` (6),
  ``win_rdata`` (64, the macro's output, held until the next read).
* Buffer read port for stage B: ``buf_re`` and ``buf_addr`` (8) from
  ``lane_interp``, ``buf_sel`` (``pass_buf_sel``) from ``lane_ctrl``, and
  ``buf_rdata`` (64, valid from the cycle after the read, selected by the
  registered ``buf_sel``).

A buffer is written only while ingest owns it, and read only while stage B
owns it, and the window is written only while registration is idle, so a
port never has two users.

5.3 Lane control
----------------

``lane_ctrl`` keeps a descriptor for each buffer: state (free, receiving,
received, in stage B), tag, direction, ``threshold``, ``first`` (first
accepted pixel of its bin), ``mean_count`` (accepted pixels of the bin
before it, 0 to 15), registration done, and the shift. The window base
(Z-72)/4 and ``REF_BANK`` are sampled at the start into the reception's
registers, and the bank and direction pass to registration when it
launches. Only one interferogram is received or registered at a time, so
neither needs a copy per buffer.

Arrival side, in start order:

* A start with no free buffer is dropped (overrun).
* A start opens a new bin when no bin is open, or when its direction differs
  from the open bin's (the open bin closes first). A new bin samples
  ``COADD_PIXELS``. Every start, dropped or not, takes the next position,
  and the bin closes when the position reaches the sampled size. ``flush``
  is registered once and then closes the open bin, so later starts go to a
  new bin. A start in the cycle of the registered ``flush`` still takes its
  position in the bin that closes.
* ``first`` is set when no earlier interferogram of the bin was accepted,
  and ``mean_count`` counts the accepted ones. An interferogram is accepted
  when beat 255 arrives. A drop or truncation before that leaves both
  counts alone, and the buffer is freed.
* The window opens at beat (Z-72)/4. If registration is still busy then,
  the interferogram is dropped (overrun).
* ``reg_start`` follows two cycles after the window's last beat is written,
  so that the correlator's first read never meets that write.
  ``reg_abort`` stops registration when the interferogram that it works on
  is truncated.

Stage B side, oldest buffer first: a buffer whose registration is done and
whose beat 255 has arrived starts a pass when stage B is idle. A pass with
``first`` set drains the accumulator if it holds a bin (``acc_holds``), and
writes its samples without addition; otherwise it adds. A drain-only pass
runs when no buffer is in use, ``acc_holds`` is set and the held bin is
closed. The header fields of the held bin are latched when its drain pass
starts, and ``ev_bin`` is given then. ``lane_busy`` is high while a buffer
is in use, the accumulator holds a bin, a pass runs or the output buffer
holds a beat.

5.4 Registration
----------------

``lane_correlator`` with four ``lag_unit`` instances, and
``lane_peak_fit``. Their signals are listed below.

==================  ======  =====  ===========================================
Signal              From    Width  Meaning
==================  ======  =====  ===========================================
``reg_start``       ctrl    1      Window complete; start registration
``reg_abort``       ctrl    1      Interferogram dropped; stop and go idle
``reg_ref_base``    ctrl    8      bank * 64 + direction * 32, held while
                                   busy
``win_re``          corr    1      Window read
``win_addr``        corr    6
``win_rdata``       ingest  64
``ref_req``         corr    1      In the lane's slot
``ref_addr``        corr    8
``corr_valid``      corr    1      One correlation sum, lag -8 first
``corr_value``      corr    40     The sum, with its segment carries settled
``reg_busy``        fit     1      From ``reg_start`` until done or aborted
``reg_done``        fit     1      One-cycle pulse
``reg_shift``       fit     9      Signed shift in 1/16 sample, held until
                                   the next result
==================  ======  =====  ===========================================

The correlator times its passes from ``ref_slot`` and takes ``ref_rvalid``
and ``ref_rdata`` (4.2). It forms the radix-4 Booth digits of each
reference sample once (``booth_neg``, ``booth_one``, ``booth_two``, 8 each)
and gives them to all four lag units with a window sample each. A
``lag_unit`` takes ``enable`` (its clock gate), ``clear``, ``sample`` (16)
and the digits, and gives ``acc`` (40) and ``acc_pending`` (3), the carries
of its lower three 10-bit segments that are not yet added. The correlator
adds them while it hands the sums over, one segment per cycle. The peak fit
works 10 bits per cycle, with a non-restoring divider.

5.5 Stage B
-----------

``lane_interp``, ``lane_spike``, ``lane_accum`` and ``lane_outbuf``.
``lane_ctrl`` starts a pass with these values, held for the pass, and
``lane_accum`` reports on it:

===================  =====  ===================================================
Signal               Width  Meaning
===================  =====  ===================================================
``pass_start``       1      One-cycle pulse
``pass_shift``       9      Signed shift in 1/16 sample
``pass_input``       1      0 for a drain-only pass (no buffer is read)
``pass_add``         1      Add to the sums; 0 writes the samples as they are
``pass_drain``       1      Send the held bin: header first, then its sums
``pass_mean_count``  4      Pixels already in the bin (0: no spike test)
``pass_threshold``   16     Spike threshold
``pass_header``      128    Header beat of the bin being drained, to
                            ``lane_outbuf``
``pass_buf_sel``     1      Buffer to read
``pass_busy``        1      From ``lane_accum``: from ``pass_start`` until the
                            last write
``pass_done``        1      From ``lane_accum``: one-cycle pulse
``pass_spikes``      11     From ``lane_accum``: samples replaced in this
                            pass, valid at done
===================  =====  ===================================================

``lane_accum`` sequences the whole stage. Steps count from the cycle after
``pass_start``, and a pass without stalls takes 1,040 cycles. The signals
between the stage B units are listed below, with the step in which sample i
crosses.

====================  =====  =========  =========================================
Signal                Width  From, to   Meaning
====================  =====  =========  =========================================
``stage_advance``     1      accum,     Low while a beat is due and the output
                             interp     buffer is full. It stops every step
                                        register of stage B
``spike_enable``      1      accum,     Stage B advances in a pass that reads
                             spike      a buffer
``buf_re``,           1, 8   interp,    Buffer reads, one word every four
``buf_addr``                 ingest     cycles
``interp_y``          16     interp,    y(i), in step i + 13
                             spike
``sum_old``           20     accum,     The bin's sum of sample i so far, in
                             spike      step i + 11
``spike_value``       16     spike,     The sample to add, y(i) or the mean, in
                             accum      step i + 14
``spike_hit``         1      spike,     The sample was replaced
                             accum
``ob_push``,          1, 1,  accum,     One beat into the output buffer: the
``ob_push_header``,   1, 80  outbuf     header, or four 20-bit sums
``ob_push_last``,
``ob_push_data``
``ob_full``           1      outbuf,    The output buffer holds four beats
                             accum
====================  =====  =========  =========================================

The accumulator reads and writes its 512x64 memory in alternate cycles and
adds in 20 bits, which hold the sums of 16 pixels. ``lane_outbuf`` holds
four beats. It keeps no data for a header entry and puts ``pass_header`` on
``lane_out_data`` when that entry leaves, and it sign-extends each 20-bit
sum to 32 bits. Its ``lane_out_valid`` also goes back to ``lane_ctrl`` for
``lane_busy``.
