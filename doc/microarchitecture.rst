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
``clk``                in   1      Core clock, 130 MHz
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
access uses a slot that no lane owns (slot 3 with three lanes; with four
lanes, a slot of a lane whose ``ref_req`` is low).

4.3 Merge
---------

Each lane offers ``lane_out_valid``, ``lane_out_data`` (128),
``lane_out_header`` and ``lane_out_last`` and takes ``lane_out_ready``.
``coadd_merge`` takes at most one beat per cycle, round-robin, and drives
the output through a skid buffer so that ``out_ready`` reaches only
registers.

4.4 Registers
-------------

``coadd_regs`` holds the core-side registers and gives the lanes
``cfg_enable``, ``cfg_coadd_pixels`` (5 bits, 1 to 16), ``cfg_zpd_nominal``
(10 bits), ``cfg_spike_threshold`` (16), ``cfg_ref_bank`` (2), and one-cycle
pulses ``flush`` and ``counter_clear``. It counts the event pulses that
dispatch and the lanes give (``ev_accepted[k]``, ``ev_overrun[k]``,
``ev_bin[k]``, ``ev_spikes[k]`` with a count, ``ev_truncated``,
``ev_stray``). ``coadd_axi`` is the AXI4-Lite slave and the clock-domain
bridge.

5 Lane
======

5.1 Lane boundary
-----------------

``coadd_lane`` (parameter ``LANE``) takes the dispatch signals of 4.1 for
its index, the configuration and pulses of 4.4, the reference signals of
4.2 and ``scan_en``. It gives the merge signals of 4.3 and its event
pulses.

5.2 Ingest and buffers
----------------------

``lane_ingest`` holds the ping and pong buffers (256x64) and the window
(64x64), and multiplexes their ports:

* Writes: ``lane_ctrl`` gives ``buf_we``, ``buf_wsel``, ``win_we`` and
  ``win_waddr``. Each beat of an accepted interferogram goes to address
  ``beat_index`` of the named buffer. A beat in the window (beats (Z-72)/4
  to (Z-72)/4 + 35, Z sampled at the start) also goes to the next window
  address in the same cycle. Writes pass through launch registers beside
  the macros.
* Window read port for the correlator: ``win_re``, ``win_addr`` (6),
  ``win_rdata`` (64, the macro's output, valid from the cycle after the
  read).
* Buffer read port for stage B: ``buf_re``, ``buf_sel``, ``buf_addr`` (8),
  ``buf_rdata`` (64, valid from the cycle after the read).

A buffer is written only while ingest owns it, and read only while stage B
owns it, so a port never has two users.

5.3 Lane control
----------------

``lane_ctrl`` keeps a descriptor for each buffer: state (free, receiving,
received, in stage B), tag, direction, ``zpd``, ``threshold``,
``ref_bank``, ``first`` (first accepted pixel of its bin),
``mean_count`` (accepted pixels of the bin before it, 0 to 15),
registration done, and the shift.

Arrival side, in start order:

* A start with no free buffer is dropped (overrun).
* A start opens a new bin when the bin position is 0, or when its
  direction differs from the open bin's (the open bin closes first). A new
  bin samples ``COADD_PIXELS``. Every start, dropped or not, takes the next
  position, and the bin closes when the position reaches the sampled size.
  ``flush`` closes the open bin at once, so later starts go to a new bin.
* ``first`` is set when no earlier interferogram of the bin was accepted,
  and ``mean_count`` counts the accepted ones. An interferogram is accepted
  when beat 255 arrives. A drop or truncation before that leaves both
  counts alone, and the buffer is freed.
* The window opens at beat (Z-72)/4. If registration is still busy then,
  the interferogram is dropped (overrun).
* Registration starts when the window's last beat is written.

Stage B side, in the same order: a buffer whose registration is done and
whose beat 255 has arrived starts a pass when stage B is idle. A pass with
``first`` set drains the accumulator if it holds a bin (``acc_holds``), and
writes its samples without addition; otherwise it adds. A drain-only pass
runs when no buffer is in use and ``acc_holds`` is set and the held bin is
closed. The header fields of the held bin are latched when its drain pass
starts.

5.4 Registration
----------------

``lane_correlator`` with four ``lag_unit`` instances and ``lane_peak_fit``.

==================  ===  =====  ================================================
Signal              Dir  Width  Meaning
==================  ===  =====  ================================================
``reg_start``       in   1      Window complete; start registration
``reg_abort``       in   1      Interferogram dropped; stop and go idle
``reg_ref_base``    in   8      bank * 64 + direction * 32, held while busy
``win_re``          out  1      Window read
``win_addr``        out  6
``win_rdata``       in   64
``ref_slot``        in   2
``ref_req``         out  1
``ref_addr``        out  8
``ref_rvalid``      in   1      This lane's word is on ``ref_rdata``
``ref_rdata``       in   64
``reg_busy``        out  1      From ``reg_start`` until done or aborted
``reg_done``        out  1      One-cycle pulse
``reg_shift``       out  9      Signed shift in 1/16 sample, held until the
                                next ``reg_start``
==================  ===  =====  ================================================

5.5 Stage B
-----------

``lane_interp``, ``lane_spike``, ``lane_accum`` and ``lane_outbuf``.
``lane_ctrl`` starts a pass with these values, held for the pass:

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
``pass_header``      128    Header beat of the bin being drained
``pass_buf_sel``     1      Buffer to read
``pass_busy``        1      From ``pass_start`` until the last write
``pass_done``        1      One-cycle pulse
``pass_spikes``      11     Samples replaced in this pass, valid at done
===================  =====  ===================================================

Stage B stalls as a whole while ``lane_outbuf`` could not take the beat
that its pipeline is making. ``lane_outbuf`` holds four beats and drives
the lane's merge signals.
