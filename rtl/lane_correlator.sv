// ============================================================================
// lane_correlator.sv : window against reference correlation, 17 lags
// ============================================================================

module lane_correlator #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // registration control
  input  logic        reg_start,
  input  logic        reg_abort,
  input  logic [7:0]  reg_ref_base,

  // window read
  output logic        win_re,
  output logic [5:0]  win_addr,
  input  logic [63:0] win_rdata,

  // reference slot
  input  logic [1:0]  ref_slot,
  output logic        ref_req,
  output logic [7:0]  ref_addr,
  input  logic        ref_rvalid,
  input  logic [63:0] ref_rdata,

  // correlations to the peak fit, lag -8 first
  output logic        corr_valid,
  output logic [39:0] corr_value
);

  // A pass is 33 reference slots: 32 words and one slot in which the lag
  // units hand their sums over. The phase counts from the cycle before the
  // first request, which must fall in this lane's slot. Every later step is
  // placed from the reference latency, which may be 3 to 6 cycles.
  localparam int          LATENCY     = coadd_pkg::REF_LATENCY;
  localparam int          PASS_CYCLES = 132;
  localparam int          LAST_PASS   = 4;
  localparam logic [2:0]  TAIL_PASS   = 3'd5;
  localparam logic [1:0]  ALIGN_SLOT  = 2'(LANE + 2);
  localparam logic [1:0]  READ_PHASE  = 2'(LATENCY + 1);
  localparam logic [1:0]  PICK_OFFSET = 2'(1 - LATENCY);
  localparam logic [7:0]  LAST_READ   = 8'(125 + LATENCY);
  localparam logic [7:0]  WORK_FIRST  = 8'(LATENCY + 2);
  localparam logic [7:0]  WORK_TAIL   = 8'(LATENCY - 2);
  localparam logic [7:0]  HAND_FIRST  = 8'(LATENCY);
  localparam logic [7:0]  HAND_LAST   = 8'(LATENCY + 3);

  // ---------------------------------------------------------------- sequence
  typedef enum logic [1:0] {
    IDLE,
    ALIGN,
    RUN
  } state_t;

  state_t     state_q;
  logic [7:0] phase_q;
  logic [2:0] pass_q;
  logic       last_phase;
  logic       tail_end;

  assign last_phase = phase_q == 8'(PASS_CYCLES - 1);
  assign tail_end   = (pass_q == TAIL_PASS) && (phase_q == HAND_FIRST);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      phase_q <= '0;
      pass_q  <= '0;
    end else if (reg_abort) begin
      state_q <= IDLE;
      phase_q <= '0;
      pass_q  <= '0;
    end else begin
      case (state_q)
        IDLE: begin
          if (reg_start) begin
            state_q <= ALIGN;
          end
        end
        ALIGN: begin
          if (ref_slot == ALIGN_SLOT) begin
            state_q <= RUN;
            phase_q <= '0;
            pass_q  <= '0;
          end
        end
        RUN: begin
          if (tail_end) begin
            state_q <= IDLE;
            phase_q <= '0;
            pass_q  <= '0;
          end else if (last_phase) begin
            phase_q <= '0;
            pass_q  <= pass_q + 3'd1;
          end else begin
            phase_q <= phase_q + 8'd1;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------- schedule decode
  logic       running;
  logic       reading;
  logic       ref_next;
  logic       win_next;
  logic       pass_work;
  logic       pass_tail;
  logic       unit_next;
  logic       unit_upper_next;
  logic       clear_next;
  logic       hand_next;
  logic [1:0] hand_unit;

  assign running   = state_q == RUN;
  assign reading   = running && (pass_q <= 3'(LAST_PASS));
  assign pass_work = phase_q >= WORK_FIRST;
  assign pass_tail = (phase_q <= WORK_TAIL) && (pass_q != 3'd0);

  // reference word m goes out at phase 4m+1, in the slot
  assign ref_next = reading && (phase_q[1:0] == 2'd0) && !phase_q[7];

  // window word p+m read ahead of its samples; word 36 is never needed
  assign win_next = reading
                 && (phase_q[1:0] == READ_PHASE)
                 && (!phase_q[7] || ((phase_q == LAST_READ) && (pass_q != 3'(LAST_PASS))));

  // unit 0 works in every pass, units 1 to 3 not in the last
  assign unit_next       = running && ((pass_work && (pass_q <= 3'(LAST_PASS))) || pass_tail);
  assign unit_upper_next = running
                        && ((pass_work && (pass_q < 3'(LAST_PASS))) || (pass_tail && (pass_q <= 3'(LAST_PASS))));
  assign clear_next      = reading && (phase_q == WORK_FIRST);

  // sums of the previous pass leave one unit a cycle
  assign hand_next = running
                  && (pass_q != 3'd0)
                  && (phase_q >= HAND_FIRST)
                  && (phase_q <= HAND_LAST)
                  && ((pass_q != TAIL_PASS) || (phase_q == HAND_FIRST));
  assign hand_unit = 2'(phase_q - HAND_FIRST);

  // ---------------------------------------------------------------- requests and unit enables
  logic       unit0_en_q;
  logic       upper_en_q;
  logic       gclk_address;

  clock_gate u_gate_address (
    .clk         (clk),
    .enable      (ref_next),
    .test_enable (scan_en),
    .gclk        (gclk_address)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_req    <= 1'b0;
      win_re     <= 1'b0;
      win_addr   <= '0;
      unit0_en_q <= 1'b0;
      upper_en_q <= 1'b0;
    end else begin
      ref_req    <= ref_next && !reg_abort;
      win_re     <= win_next && !reg_abort;
      unit0_en_q <= unit_next && !reg_abort;
      upper_en_q <= unit_upper_next && !reg_abort;
      if (win_next) begin
        win_addr <= {3'd0, pass_q} + phase_q[7:2];
      end
    end
  end

  always_ff @(posedge gclk_address or negedge rst_n) begin
    if (!rst_n) begin
      ref_addr <= '0;
    end else begin
      ref_addr <= reg_ref_base + {3'd0, phase_q[6:2]};
    end
  end

  // ---------------------------------------------------------------- window samples
  // The macro holds its read data until the next read, so the next sample
  // is picked straight from it, one per cycle.
  logic [15:0] window_q [4];
  logic [1:0]  pick;

  assign pick = phase_q[1:0] + PICK_OFFSET;

  always_ff @(posedge clk) begin
    window_q[0] <= window_q[1];
    window_q[1] <= window_q[2];
    window_q[2] <= window_q[3];
    window_q[3] <= win_rdata[16 * pick +: 16];
  end

  // ---------------------------------------------------------------- reference samples
  logic [15:0] ref_q [4];

  always_ff @(posedge clk) begin
    if (ref_rvalid) begin
      ref_q[0] <= ref_rdata[15:0];
      ref_q[1] <= ref_rdata[31:16];
      ref_q[2] <= ref_rdata[47:32];
      ref_q[3] <= ref_rdata[63:48];
    end else begin
      ref_q[0] <= ref_q[1];
      ref_q[1] <= ref_q[2];
      ref_q[2] <= ref_q[3];
    end
  end

  // ---------------------------------------------------------------- booth digits
  // radix-4 digits of the reference sample, shared by the four lag units
  logic [16:0] ref_bits;
  logic [7:0]  booth_neg_q;
  logic [7:0]  booth_one_q;
  logic [7:0]  booth_two_q;

  assign ref_bits = {ref_q[0], 1'b0};

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      booth_neg_q[k] <= ref_bits[2 * k + 2];
      booth_one_q[k] <= ref_bits[2 * k + 1] ^ ref_bits[2 * k];
      booth_two_q[k] <= (ref_bits[2 * k + 2] & ~ref_bits[2 * k + 1] & ~ref_bits[2 * k])
                      | (~ref_bits[2 * k + 2] & ref_bits[2 * k + 1] & ref_bits[2 * k]);
    end
  end

  // ---------------------------------------------------------------- lag units
  logic [39:0] unit_acc [4];
  logic [2:0]  unit_pending [4];

  // each unit has its own copy of clear, which reaches 43 bits there
  for (genvar j = 0; j < 4; j++) begin : g_lag
    logic clear_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        clear_q <= 1'b0;
      end else begin
        clear_q <= clear_next;
      end
    end

    lag_unit u_lag (
      .clk         (clk),
      .scan_en     (scan_en),
      .enable      ((j == 0) ? unit0_en_q : upper_en_q),
      .clear       (clear_q),
      .sample      (window_q[j]),
      .booth_neg   (booth_neg_q),
      .booth_one   (booth_one_q),
      .booth_two   (booth_two_q),
      .acc         (unit_acc[j]),
      .acc_pending (unit_pending[j])
    );
  end

  // ---------------------------------------------------------------- hand-over
  // Three cycles add the pending carries of the unit, one 10-bit segment
  // each: bits 19:10, then 29:20, then 39:30. A carry still to be added
  // (0 to 2) is kept with the bits that are not yet final.
  logic        pick_q;
  logic        settle_q;
  logic [39:0] pick_acc;
  logic [2:0]  pick_pending;
  logic [10:0] pick_total;
  logic [19:0] pick_low_q;
  logic [19:0] pick_high_q;
  logic [1:0]  pick_carry_q;
  logic        pick_top_q;
  logic [10:0] settle_total;
  logic [29:0] settle_low_q;
  logic [9:0]  settle_high_q;
  logic [1:0]  settle_carry_q;

  assign pick_acc     = unit_acc[hand_unit];
  assign pick_pending = unit_pending[hand_unit];
  assign pick_total   = {1'b0, pick_acc[19:10]} + {10'd0, pick_pending[0]};
  assign settle_total = {1'b0, pick_high_q[9:0]} + {9'd0, pick_carry_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_q     <= 1'b0;
      settle_q   <= 1'b0;
      corr_valid <= 1'b0;
    end else begin
      pick_q     <= hand_next && !reg_abort;
      settle_q   <= pick_q && !reg_abort;
      corr_valid <= settle_q && !reg_abort;
    end
  end

  logic gclk_hand;

  clock_gate u_gate_hand (
    .clk         (clk),
    .enable      (hand_next | pick_q | settle_q),
    .test_enable (scan_en),
    .gclk        (gclk_hand)
  );

  always_ff @(posedge gclk_hand) begin
    if (hand_next) begin
      pick_low_q   <= {pick_total[9:0], pick_acc[9:0]};
      pick_high_q  <= pick_acc[39:20];
      pick_carry_q <= {1'b0, pick_total[10]} + {1'b0, pick_pending[1]};
      pick_top_q   <= pick_pending[2];
    end
    if (pick_q) begin
      settle_low_q   <= {settle_total[9:0], pick_low_q};
      settle_high_q  <= pick_high_q[19:10];
      settle_carry_q <= {1'b0, settle_total[10]} + {1'b0, pick_top_q};
    end
    if (settle_q) begin
      corr_value <= {settle_high_q + {8'd0, settle_carry_q}, settle_low_q};
    end
  end

endmodule
