// ============================================================================
// lane_peak_fit.sv : correlation peak search and three-point fit
// ============================================================================

module lane_peak_fit (
  input  logic        clk,
  input  logic        rst_n,

  // registration control
  input  logic        reg_start,
  input  logic        reg_abort,

  // correlations, lag -8 first
  input  logic        corr_valid,
  input  logic [39:0] corr_value,

  // result
  output logic        reg_busy,
  output logic        reg_done,
  output logic [8:0]  reg_shift
);

  localparam logic [4:0] LAST_LAG = 5'd16;

  // ---------------------------------------------------------------- sequence
  typedef enum logic [1:0] {
    IDLE,
    SEARCH,
    SPLIT,
    DIVIDE
  } state_t;

  state_t     state_q;
  logic [4:0] lag_q;
  logic [2:0] step_q;
  logic       last_lag;
  logic       last_step;

  assign last_lag  = corr_valid && (lag_q == LAST_LAG);
  assign last_step = step_q == 3'd5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      lag_q   <= '0;
      step_q  <= '0;
    end else if (reg_abort) begin
      state_q <= IDLE;
    end else if (reg_start) begin
      state_q <= SEARCH;
      lag_q   <= '0;
    end else begin
      case (state_q)
        SEARCH: begin
          if (corr_valid) begin
            lag_q <= lag_q + 5'd1;
          end
          if (last_lag) begin
            state_q <= SPLIT;
          end
        end
        SPLIT: begin
          state_q <= DIVIDE;
          step_q  <= '0;
        end
        DIVIDE: begin
          step_q <= step_q + 3'd1;
          if (last_step) begin
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------- running peak
  // The peak is the first strict maximum, so a later equal sum never
  // replaces it. rise is c(P) - c(P-1) and fall is c(P) - c(P+1); both are
  // at most 2^38, because every sum is within 2^37.
  logic [39:0] best_q;
  logic [39:0] prev_q;
  logic [39:0] rise_q;
  logic [39:0] fall_q;
  logic [4:0]  peak_q;
  logic        fall_due_q;
  logic [39:0] below_best;
  logic [39:0] above_prev;
  logic        new_peak;

  assign below_best = best_q - corr_value;
  assign above_prev = corr_value - prev_q;
  assign new_peak   = (lag_q == 5'd0) || below_best[39];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fall_due_q <= 1'b0;
    end else if ((state_q == SEARCH) && corr_valid) begin
      fall_due_q <= new_peak;
    end
  end

  // ---------------------------------------------------------------- fit operands
  // With a = c(P-1) - c(P+1) = fall - rise and b = -(rise + fall), the
  // fraction is -sign(a) * round(8 |a| / |b|). For a peak inside the range
  // rise is above 0, so b is never 0 and |a| <= |b|.
  logic [39:0] a_pos;
  logic [39:0] a_neg;
  logic        peak_edge;

  assign peak_edge = (peak_q == 5'd0) || (peak_q == LAST_LAG);
  assign a_pos     = fall_q - rise_q;
  assign a_neg     = rise_q - fall_q;

  // ---------------------------------------------------------------- divider
  // Five restoring steps give floor(16 |a| / |b|), 0 to 16. The divisor is
  // at most 2^39 and the remainder stays below twice the divisor, so both
  // fit 40 bits and the trial difference 41.
  logic [40:0] trial;
  logic [4:0]  quotient_q;
  logic        negative_q;

  assign trial = {1'b0, rise_q} - {1'b0, fall_q};

  // After the search rise_q holds the remainder and fall_q the divisor
  always_ff @(posedge clk) begin
    if ((state_q == SEARCH) && corr_valid) begin
      prev_q <= corr_value;
      if (new_peak) begin
        best_q <= corr_value;
        rise_q <= above_prev;
        peak_q <= lag_q;
      end else if (fall_due_q) begin
        fall_q <= below_best;
      end
    end else if (state_q == SPLIT) begin
      rise_q     <= a_pos[39] ? a_neg : a_pos;
      fall_q     <= rise_q + fall_q;
      negative_q <= !a_pos[39] && !peak_edge;
    end else if ((state_q == DIVIDE) && !last_step) begin
      quotient_q <= {quotient_q[3:0], !trial[40]};
      if (!trial[40]) begin
        rise_q <= trial[39:0] << 1;
      end else begin
        rise_q <= rise_q << 1;
      end
    end
  end

  // ---------------------------------------------------------------- shift
  logic [3:0] fraction;
  logic [8:0] whole;

  assign fraction = peak_edge ? 4'd0 : 4'((5'(quotient_q) + 5'd1) >> 1);
  assign whole    = {peak_q - 5'd8, 4'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_busy  <= 1'b0;
      reg_done  <= 1'b0;
      reg_shift <= '0;
    end else begin
      reg_done <= 1'b0;
      if (reg_abort) begin
        reg_busy <= 1'b0;
      end else if (reg_start) begin
        reg_busy <= 1'b1;
      end else if ((state_q == DIVIDE) && last_step) begin
        reg_busy <= 1'b0;
        reg_done <= 1'b1;
        if (negative_q) begin
          reg_shift <= whole - {5'd0, fraction};
        end else begin
          reg_shift <= whole + {5'd0, fraction};
        end
      end
    end
  end

endmodule
