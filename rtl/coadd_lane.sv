// ============================================================================
// coadd_lane.sv : one coadding lane
// ============================================================================

module coadd_lane #(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // dispatch
  input  logic         lane_start,
  input  logic         lane_beat,
  input  logic         lane_abort,
  input  logic [7:0]   beat_index,
  input  logic [63:0]  beat_data,
  input  logic [15:0]  beat_tag,
  input  logic         beat_dir,

  // configuration
  input  logic [4:0]   cfg_coadd_pixels,
  input  logic [9:0]   cfg_zpd_nominal,
  input  logic [15:0]  cfg_spike_threshold,
  input  logic [3:0]   cfg_spike_min_pixels,
  input  logic [1:0]   cfg_ref_bank,
  input  logic         flush,

  // reference memory
  input  logic [1:0]   ref_slot,
  output logic         ref_req,
  output logic [7:0]   ref_addr,
  input  logic         ref_rvalid,
  input  logic [63:0]  ref_rdata,

  // merge
  output logic         lane_out_valid,
  input  logic         lane_out_ready,
  output logic [127:0] lane_out_data,
  output logic         lane_out_header,
  output logic         lane_out_last,

  // events and status
  output logic         ev_accepted,
  output logic         ev_overrun,
  output logic         ev_bin,
  output logic         ev_spikes,
  output logic [10:0]  ev_spike_count,
  output logic         lane_busy
);

  // ---------------------------------------------------------------- input register
  // Dispatch sits about 1 mm away, so its signals are taken once more here.
  logic        start_q;
  logic        beat_q;
  logic        abort_q;
  logic [7:0]  index_q;
  logic [63:0] data_q;
  logic [15:0] tag_q;
  logic        dir_q;

  logic        gclk_beat;

  clock_gate u_gate_beat (
    .clk         (clk),
    .enable      (lane_beat | lane_start),
    .test_enable (scan_en),
    .gclk        (gclk_beat)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q <= 1'b0;
      beat_q  <= 1'b0;
      abort_q <= 1'b0;
    end else begin
      start_q <= lane_start;
      beat_q  <= lane_beat;
      abort_q <= lane_abort;
    end
  end

  always_ff @(posedge gclk_beat or negedge rst_n) begin
    if (!rst_n) begin
      index_q <= '0;
      tag_q   <= '0;
      dir_q   <= 1'b0;
    end else begin
      if (lane_beat) begin
        index_q <= beat_index;
      end
      if (lane_start) begin
        tag_q <= beat_tag;
        dir_q <= beat_dir;
      end
    end
  end

  // beat data has no reset, used only with its beat
  always_ff @(posedge gclk_beat) begin
    if (lane_beat) begin
      data_q <= beat_data;
    end
  end

  // ---------------------------------------------------------------- internal signals
  logic         buf_we;
  logic         buf_wsel;
  logic         win_we;
  logic [5:0]   win_waddr;
  logic         win_re;
  logic [5:0]   win_addr;
  logic [63:0]  win_rdata;
  logic         buf_re;
  logic [7:0]   buf_addr;
  logic [63:0]  buf_rdata;

  logic         reg_start;
  logic         reg_abort;
  logic [7:0]   reg_ref_base;
  logic         reg_busy;
  logic         reg_done;
  logic [8:0]   reg_shift;
  logic         corr_valid;
  logic [39:0]  corr_value;

  logic         pass_start;
  logic [8:0]   pass_shift;
  logic         pass_input;
  logic         pass_add;
  logic         pass_drain;
  logic [3:0]   pass_mean_count;
  logic [15:0]  pass_threshold;
  logic [127:0] pass_header;
  logic         pass_buf_sel;
  logic         pass_busy;
  logic         pass_done;
  logic [10:0]  pass_spikes;

  logic         stage_advance;
  logic         spike_enable;
  logic [15:0]  interp_y;
  logic [19:0]  sum_old;
  logic [15:0]  spike_value;
  logic         spike_hit;
  logic         ob_full;
  logic         ob_push;
  logic         ob_push_header;
  logic         ob_push_last;
  logic [79:0]  ob_push_data;

  // ---------------------------------------------------------------- buffers and window
  lane_ingest u_ingest (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .beat_index (index_q),
    .beat_data  (data_q),
    .buf_we     (buf_we),
    .buf_wsel   (buf_wsel),
    .win_we     (win_we),
    .win_waddr  (win_waddr),
    .win_re     (win_re),
    .win_addr   (win_addr),
    .win_rdata  (win_rdata),
    .buf_re     (buf_re),
    .buf_sel    (pass_buf_sel),
    .buf_addr   (buf_addr),
    .buf_rdata  (buf_rdata)
  );

  // ---------------------------------------------------------------- lane control
  lane_ctrl u_ctrl (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .in_start             (start_q),
    .in_beat              (beat_q),
    .in_abort             (abort_q),
    .in_index             (index_q),
    .in_tag               (tag_q),
    .in_dir               (dir_q),
    .cfg_coadd_pixels     (cfg_coadd_pixels),
    .cfg_zpd_nominal      (cfg_zpd_nominal),
    .cfg_spike_threshold  (cfg_spike_threshold),
    .cfg_spike_min_pixels (cfg_spike_min_pixels),
    .cfg_ref_bank         (cfg_ref_bank),
    .flush                (flush),
    .buf_we               (buf_we),
    .buf_wsel             (buf_wsel),
    .win_we               (win_we),
    .win_waddr            (win_waddr),
    .reg_start            (reg_start),
    .reg_abort            (reg_abort),
    .reg_ref_base         (reg_ref_base),
    .reg_busy             (reg_busy),
    .reg_done             (reg_done),
    .reg_shift            (reg_shift),
    .pass_start           (pass_start),
    .pass_shift           (pass_shift),
    .pass_input           (pass_input),
    .pass_add             (pass_add),
    .pass_drain           (pass_drain),
    .pass_mean_count      (pass_mean_count),
    .pass_threshold       (pass_threshold),
    .pass_header          (pass_header),
    .pass_buf_sel         (pass_buf_sel),
    .pass_busy            (pass_busy),
    .pass_done            (pass_done),
    .pass_spikes          (pass_spikes),
    .out_valid            (lane_out_valid),
    .ev_accepted          (ev_accepted),
    .ev_overrun           (ev_overrun),
    .ev_bin               (ev_bin),
    .ev_spikes            (ev_spikes),
    .ev_spike_count       (ev_spike_count),
    .lane_busy            (lane_busy)
  );

  // ---------------------------------------------------------------- registration
  lane_correlator #(
    .LANE (LANE)
  ) u_correlator (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .reg_start    (reg_start),
    .reg_abort    (reg_abort),
    .reg_ref_base (reg_ref_base),
    .win_re       (win_re),
    .win_addr     (win_addr),
    .win_rdata    (win_rdata),
    .ref_slot     (ref_slot),
    .ref_req      (ref_req),
    .ref_addr     (ref_addr),
    .ref_rvalid   (ref_rvalid),
    .ref_rdata    (ref_rdata),
    .corr_valid   (corr_valid),
    .corr_value   (corr_value)
  );

  lane_peak_fit u_peak_fit (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .reg_start  (reg_start),
    .reg_abort  (reg_abort),
    .corr_valid (corr_valid),
    .corr_value (corr_value),
    .reg_busy   (reg_busy),
    .reg_done   (reg_done),
    .reg_shift  (reg_shift)
  );

  // ---------------------------------------------------------------- stage B
  lane_interp u_interp (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .pass_start    (pass_start),
    .pass_input    (pass_input),
    .pass_shift    (pass_shift),
    .stage_advance (stage_advance),
    .buf_re        (buf_re),
    .buf_addr      (buf_addr),
    .buf_rdata     (buf_rdata),
    .interp_y      (interp_y)
  );

  lane_spike u_spike (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .spike_enable    (spike_enable),
    .pass_mean_count (pass_mean_count),
    .pass_threshold  (pass_threshold),
    .sum_old         (sum_old),
    .interp_y        (interp_y),
    .spike_value     (spike_value),
    .spike_hit       (spike_hit)
  );

  lane_accum u_accum (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .pass_start     (pass_start),
    .pass_input     (pass_input),
    .pass_add       (pass_add),
    .pass_drain     (pass_drain),
    .pass_busy      (pass_busy),
    .pass_done      (pass_done),
    .pass_spikes    (pass_spikes),
    .stage_advance  (stage_advance),
    .spike_enable   (spike_enable),
    .sum_old        (sum_old),
    .spike_value    (spike_value),
    .spike_hit      (spike_hit),
    .ob_full        (ob_full),
    .ob_push        (ob_push),
    .ob_push_header (ob_push_header),
    .ob_push_last   (ob_push_last),
    .ob_push_data   (ob_push_data)
  );

  lane_outbuf u_outbuf (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .ob_push         (ob_push),
    .ob_push_header  (ob_push_header),
    .ob_push_last    (ob_push_last),
    .ob_push_data    (ob_push_data),
    .ob_full         (ob_full),
    .pass_header     (pass_header),
    .lane_out_valid  (lane_out_valid),
    .lane_out_ready  (lane_out_ready),
    .lane_out_data   (lane_out_data),
    .lane_out_header (lane_out_header),
    .lane_out_last   (lane_out_last)
  );

endmodule
