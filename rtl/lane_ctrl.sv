// ============================================================================
// lane_ctrl.sv : buffer descriptors, bins and pass scheduling
// ============================================================================

module lane_ctrl
  import coadd_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // lane input register
  input  logic         in_start,
  input  logic         in_beat,
  input  logic         in_abort,
  input  logic [7:0]   in_index,
  input  logic [15:0]  in_tag,
  input  logic         in_dir,

  // configuration
  input  logic [4:0]   cfg_coadd_pixels,
  input  logic [9:0]   cfg_zpd_nominal,
  input  logic [15:0]  cfg_spike_threshold,
  input  logic [3:0]   cfg_spike_min_pixels,
  input  logic [1:0]   cfg_ref_bank,
  input  logic         flush,

  // ingest writes
  output logic         buf_we,
  output logic         buf_wsel,
  output logic         win_we,
  output logic [5:0]   win_waddr,

  // registration
  output logic         reg_start,
  output logic         reg_abort,
  output logic [7:0]   reg_ref_base,
  input  logic         reg_busy,
  input  logic         reg_done,
  input  logic [8:0]   reg_shift,

  // stage B
  output logic         pass_start,
  output logic [8:0]   pass_shift,
  output logic         pass_input,
  output logic         pass_add,
  output logic         pass_drain,
  output logic [3:0]   pass_mean_count,
  output logic [15:0]  pass_threshold,
  output logic [127:0] pass_header,
  output logic         pass_buf_sel,
  input  logic         pass_busy,
  input  logic         pass_done,
  input  logic [10:0]  pass_spikes,
  input  logic         out_valid,

  // events and status
  output logic         ev_accepted,
  output logic         ev_overrun,
  output logic         ev_bin,
  output logic         ev_spikes,
  output logic [10:0]  ev_spike_count,
  output logic         lane_busy
);

  // ---------------------------------------------------------------- buffer states
  localparam logic [1:0] FREE      = 2'd0;
  localparam logic [1:0] RECEIVING = 2'd1;
  localparam logic [1:0] RECEIVED  = 2'd2;
  localparam logic [1:0] STAGE_B   = 2'd3;

  // ---------------------------------------------------------------- window base
  logic [7:0] cfg_wbase_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_wbase_q <= '0;
    end else begin
      cfg_wbase_q <= 8'((cfg_zpd_nominal - ZPD_MIN) >> 2);
    end
  end

  // ---------------------------------------------------------------- state registers
  // descriptors, one per buffer
  logic [1:0][1:0]  d_state;
  logic [1:0][15:0] d_tag;
  logic [1:0]       d_dir;
  logic [1:0][15:0] d_threshold;
  logic [1:0]       d_first;
  logic [1:0][3:0]  d_mean_count;
  logic [1:0]       d_reg_done;
  logic [1:0][8:0]  d_shift;
  logic             old_buf;

  // reception
  logic        rx_active;
  logic        rx_buf;
  logic [7:0]  rx_wbase;
  logic        rx_in_window;
  logic [5:0]  rx_wcount;
  logic [1:0]  rx_bank;
  logic        rx_dir;

  // registration
  logic        reg_run;
  logic        reg_launch_q;
  logic        reg_start_q;
  logic        reg_abort_q;
  logic        reg_buf;
  logic [1:0]  reg_bank;
  logic        reg_dir;

  // open bin on the arrival side
  logic        bin_open;
  logic [4:0]  bin_pos;
  logic [4:0]  bin_size;
  logic        bin_dir;
  logic [4:0]  bin_added;
  logic        flush_q;

  // bin held in the accumulator
  logic        acc_holds;
  logic [15:0] held_tag;
  logic [8:0]  held_first_shift;
  logic [8:0]  held_last_shift;
  logic [15:0] held_spikes;
  logic [4:0]  held_pixels;
  logic        held_dir;
  logic        dropped;

  // pass
  logic        pass_run;
  logic        pass_start_q;
  logic        pass_buf_q;
  logic        pass_input_q;
  logic        pass_add_q;
  logic        pass_drain_q;
  logic [3:0]  pass_mean_q;
  logic [15:0] pass_threshold_q;
  logic [8:0]  pass_shift_q;
  logic [70:0] pass_header_q;

  // ---------------------------------------------------------------- arrival
  logic       any_free;
  logic       alloc_buf;
  logic       start_ok;
  logic       start_nobuf;
  logic       rx_kill;
  logic       cur_active;
  logic       cur_buf;
  logic [7:0] cur_wbase;
  logic       win_open;
  logic       win_beat;
  logic [5:0] win_addr_now;
  logic       win_last;
  logic       win_drop;
  logic       write_now;
  logic       accept;
  logic       reg_launch;
  logic       abort_hit;
  logic       drop_now;

  assign any_free    = (d_state[0] == FREE) | (d_state[1] == FREE);
  assign alloc_buf   = d_state[0] != FREE;
  assign start_ok    = in_start & any_free;
  assign start_nobuf = in_start & ~any_free;

  // a start also ends a reception that is still open
  assign rx_kill    = rx_active & (in_abort | in_start);
  assign cur_active = start_ok | (rx_active & ~rx_kill);
  assign cur_buf    = in_start ? alloc_buf : rx_buf;
  assign cur_wbase  = in_start ? cfg_wbase_q : rx_wbase;

  // window position of this beat
  assign win_open     = in_index == cur_wbase;
  assign win_beat     = win_open | (rx_in_window & ~in_start);
  assign win_addr_now = win_open ? 6'd0 : rx_wcount;
  assign win_last     = win_addr_now == 6'(WIN_WORDS - 1);

  // window opening while registration reads the window
  assign win_drop  = in_beat & cur_active & win_open & (reg_busy | reg_run);
  assign write_now = in_beat & cur_active & ~win_drop;
  assign accept    = write_now & (in_index == 8'(BEATS - 1));

  assign reg_launch = write_now & win_beat & win_last;
  assign abort_hit  = rx_kill & reg_run & (reg_buf == rx_buf);
  assign drop_now   = start_nobuf | win_drop | rx_kill;

  assign buf_we    = write_now;
  assign buf_wsel  = cur_buf;
  assign win_we    = write_now & win_beat;
  assign win_waddr = win_addr_now;

  // reception and bin registers
  logic gclk_arrival;

  clock_gate u_gate_arrival (
    .clk         (clk),
    .enable      (in_start | (write_now & win_beat) | accept | flush_q),
    .test_enable (scan_en),
    .gclk        (gclk_arrival)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_active <= 1'b0;
    end else begin
      rx_active <= cur_active & ~win_drop & ~accept;
    end
  end

  always_ff @(posedge gclk_arrival or negedge rst_n) begin
    if (!rst_n) begin
      rx_buf       <= 1'b0;
      rx_wbase     <= '0;
      rx_in_window <= 1'b0;
      rx_wcount    <= '0;
      rx_bank      <= '0;
      rx_dir       <= 1'b0;
    end else begin
      if (start_ok) begin
        rx_buf   <= alloc_buf;
        rx_wbase <= cfg_wbase_q;
        rx_bank  <= cfg_ref_bank;
        rx_dir   <= in_dir;
      end
      if (in_start) begin
        rx_in_window <= 1'b0;
      end
      if (write_now & win_beat) begin
        rx_in_window <= ~win_last;
        rx_wcount    <= win_addr_now + 6'd1;
      end
    end
  end

  // ---------------------------------------------------------------- registration
  // The start waits one cycle after the window's last write so that the
  // correlator's first read never meets that write on the window port.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_run      <= 1'b0;
      reg_launch_q <= 1'b0;
      reg_start_q  <= 1'b0;
      reg_abort_q  <= 1'b0;
      reg_buf      <= 1'b0;
      reg_bank     <= '0;
      reg_dir      <= 1'b0;
    end else begin
      reg_launch_q <= reg_launch;
      reg_start_q  <= reg_launch_q & ~abort_hit;
      reg_abort_q  <= abort_hit & ~reg_launch_q;
      if (reg_launch) begin
        reg_run  <= 1'b1;
        reg_buf  <= rx_buf;
        reg_bank <= rx_bank;
        reg_dir  <= rx_dir;
      end else if (abort_hit | reg_done) begin
        reg_run <= 1'b0;
      end
    end
  end

  assign reg_start    = reg_start_q;
  assign reg_abort    = reg_abort_q;
  assign reg_ref_base = {reg_bank, reg_dir, 5'd0};

  // ---------------------------------------------------------------- bin positions
  logic       new_bin;
  logic [4:0] pos_next;
  logic [4:0] size_now;
  logic [4:0] added_now;

  assign new_bin   = ~bin_open | (in_dir != bin_dir);
  assign pos_next  = (new_bin ? 5'd0 : bin_pos) + 5'd1;
  assign size_now  = new_bin ? cfg_coadd_pixels : bin_size;
  assign added_now = new_bin ? 5'd0 : bin_added;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_q <= 1'b0;
    end else begin
      flush_q <= flush;
    end
  end

  // a flush in the cycle of a start closes the bin after that start
  always_ff @(posedge gclk_arrival or negedge rst_n) begin
    if (!rst_n) begin
      bin_open  <= 1'b0;
      bin_pos   <= '0;
      bin_size  <= '0;
      bin_dir   <= 1'b0;
      bin_added <= '0;
    end else begin
      if (in_start) begin
        bin_open  <= (pos_next < size_now) & ~flush_q;
        bin_pos   <= pos_next;
        bin_size  <= size_now;
        bin_dir   <= in_dir;
        bin_added <= added_now;
      end else begin
        if (flush_q) begin
          bin_open <= 1'b0;
        end
        if (accept) begin
          bin_added <= bin_added + 5'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------- pass selection
  logic [1:0] live;
  logic       held_open;
  logic       pass_go;
  logic       drain_go;
  logic       header_go;
  logic       done_now;
  logic       cand_first;

  assign live[0]    = d_state[0] != FREE;
  assign live[1]    = d_state[1] != FREE;
  assign held_open  = bin_open & (bin_added != 5'd0);
  assign cand_first = d_first[old_buf];

  // Oldest buffer first. With no buffer in use every accepted pixel has been
  // added, so the held bin is still open only if the open bin has one.
  assign pass_go   = ~pass_run & (d_state[old_buf] == RECEIVED) & d_reg_done[old_buf];
  assign drain_go  = ~pass_run & ~live[0] & ~live[1] & acc_holds & ~held_open;
  assign header_go = (pass_go & cand_first & acc_holds) | drain_go;
  assign done_now  = pass_run & pass_done;

  // ---------------------------------------------------------------- descriptors
  // Pixels below the set minimum, and every pixel while the threshold is 0,
  // get a count of 0, which the spike unit reads as untested. The zero
  // detect reads the same threshold bits that the descriptor samples.
  logic [3:0] test_count;
  logic       test_select;
  logic       threshold_zero;

  assign threshold_zero = cfg_spike_threshold == 16'd0;
  assign test_select    = (added_now[3:0] >= cfg_spike_min_pixels) & ~threshold_zero;
  assign test_count     = test_select ? added_now[3:0] : 4'd0;

  logic [1:0][1:0] state_next;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      state_next[b] = d_state[b];
      if (start_ok & (alloc_buf == b[0])) begin
        state_next[b] = RECEIVING;
      end
      if (accept & (cur_buf == b[0])) begin
        state_next[b] = RECEIVED;
      end
      if ((win_drop & (cur_buf == b[0])) | (rx_kill & (rx_buf == b[0]))) begin
        state_next[b] = FREE;
      end
      if (pass_go & (old_buf == b[0])) begin
        state_next[b] = STAGE_B;
      end
      if (done_now & pass_input_q & (pass_buf_q == b[0])) begin
        state_next[b] = FREE;
      end
    end
  end

  logic gclk_descriptor;

  clock_gate u_gate_descriptor (
    .clk         (clk),
    .enable      (start_ok | (reg_done & reg_run)),
    .test_enable (scan_en),
    .gclk        (gclk_descriptor)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_state <= '0;
      old_buf <= 1'b0;
    end else begin
      d_state <= state_next;
      if ((state_next[0] == FREE) | (state_next[1] == FREE)) begin
        old_buf <= state_next[1] != FREE;
      end
    end
  end

  always_ff @(posedge gclk_descriptor or negedge rst_n) begin
    if (!rst_n) begin
      d_tag        <= '0;
      d_dir        <= '0;
      d_threshold  <= '0;
      d_first      <= '0;
      d_mean_count <= '0;
      d_reg_done   <= '0;
      d_shift      <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (start_ok & (alloc_buf == b[0])) begin
          d_tag[b]        <= in_tag;
          d_dir[b]        <= in_dir;
          d_threshold[b]  <= cfg_spike_threshold;
          d_first[b]      <= added_now == 5'd0;
          d_mean_count[b] <= test_count;
          d_reg_done[b]   <= 1'b0;
        end
        if (reg_done & reg_run & (reg_buf == b[0])) begin
          d_reg_done[b] <= 1'b1;
          d_shift[b]    <= reg_shift;
        end
      end
    end
  end

  // ---------------------------------------------------------------- held bin and pass values
  logic [16:0] spikes_sum;
  logic [15:0] spikes_sat;

  assign spikes_sum = {1'b0, held_spikes} + {6'd0, pass_spikes};
  assign spikes_sat = spikes_sum[16] ? 16'hFFFF : spikes_sum[15:0];

  logic gclk_pass;

  clock_gate u_gate_pass (
    .clk         (clk),
    .enable      (pass_go | drain_go | done_now),
    .test_enable (scan_en),
    .gclk        (gclk_pass)
  );

  // The buffer select stays on the free clock, because it reaches the
  // buffer memories' select pins without a register between.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_start_q <= 1'b0;
      pass_buf_q   <= 1'b0;
      dropped      <= 1'b0;
    end else begin
      pass_start_q <= pass_go | drain_go;
      dropped      <= (dropped & ~header_go) | drop_now;
      if (pass_go) begin
        pass_buf_q <= old_buf;
      end
    end
  end

  always_ff @(posedge gclk_pass or negedge rst_n) begin
    if (!rst_n) begin
      acc_holds        <= 1'b0;
      held_tag         <= '0;
      held_first_shift <= '0;
      held_last_shift  <= '0;
      held_spikes      <= '0;
      held_pixels      <= '0;
      held_dir         <= 1'b0;
      pass_run         <= 1'b0;
      pass_input_q     <= 1'b0;
      pass_add_q       <= 1'b0;
      pass_drain_q     <= 1'b0;
      pass_mean_q      <= '0;
      pass_threshold_q <= '0;
      pass_shift_q     <= '0;
      pass_header_q    <= '0;
    end else begin
      // header of the held bin, latched as its drain pass starts
      if (header_go) begin
        pass_header_q <= {dropped, held_dir, held_pixels, held_spikes,
                          {{7{held_last_shift[8]}}, held_last_shift},
                          {{7{held_first_shift[8]}}, held_first_shift},
                          held_tag};
      end

      if (pass_go) begin
        pass_run         <= 1'b1;
        pass_input_q     <= 1'b1;
        pass_add_q       <= ~cand_first;
        pass_drain_q     <= cand_first & acc_holds;
        pass_mean_q      <= d_mean_count[old_buf];
        pass_threshold_q <= d_threshold[old_buf];
        pass_shift_q     <= d_shift[old_buf];
        held_last_shift  <= d_shift[old_buf];
        if (cand_first) begin
          acc_holds        <= 1'b1;
          held_tag         <= d_tag[old_buf];
          held_first_shift <= d_shift[old_buf];
          held_spikes      <= '0;
          held_pixels      <= 5'd1;
          held_dir         <= d_dir[old_buf];
        end else begin
          held_pixels <= held_pixels + 5'd1;
        end
      end else if (drain_go) begin
        pass_run     <= 1'b1;
        pass_input_q <= 1'b0;
        pass_add_q   <= 1'b0;
        pass_drain_q <= 1'b1;
        pass_mean_q  <= '0;
        pass_shift_q <= '0;
        acc_holds    <= 1'b0;
      end else if (done_now) begin
        pass_run <= 1'b0;
        if (pass_input_q) begin
          held_spikes <= spikes_sat;
        end
      end
    end
  end

  assign pass_start      = pass_start_q;
  assign pass_shift      = pass_shift_q;
  assign pass_input      = pass_input_q;
  assign pass_add        = pass_add_q;
  assign pass_drain      = pass_drain_q;
  assign pass_mean_count = pass_mean_q;
  assign pass_threshold  = pass_threshold_q;
  assign pass_header     = {57'd0, pass_header_q};
  assign pass_buf_sel    = pass_buf_q;

  // ---------------------------------------------------------------- events and status
  logic        ev_accepted_q;
  logic        ev_overrun_q;
  logic        ev_bin_q;
  logic        ev_spikes_q;
  logic [10:0] ev_spike_count_q;
  logic        lane_busy_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_accepted_q    <= 1'b0;
      ev_overrun_q     <= 1'b0;
      ev_bin_q         <= 1'b0;
      ev_spikes_q      <= 1'b0;
      lane_busy_q      <= 1'b0;
    end else begin
      ev_accepted_q    <= accept;
      ev_overrun_q     <= start_nobuf | win_drop;
      ev_bin_q         <= header_go;
      ev_spikes_q      <= done_now & pass_input_q;
      lane_busy_q      <= live[0] | live[1] | acc_holds | pass_start_q | pass_busy | out_valid;
    end
  end

  always_ff @(posedge gclk_pass or negedge rst_n) begin
    if (!rst_n) begin
      ev_spike_count_q <= '0;
    end else if (done_now) begin
      ev_spike_count_q <= pass_spikes;
    end
  end

  assign ev_accepted    = ev_accepted_q;
  assign ev_overrun     = ev_overrun_q;
  assign ev_bin         = ev_bin_q;
  assign ev_spikes      = ev_spikes_q;
  assign ev_spike_count = ev_spike_count_q;
  assign lane_busy      = lane_busy_q;

endmodule
