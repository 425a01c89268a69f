// ============================================================================
// lane_peak_fit.sv : correlation peak search and three-point fit
// ============================================================================

module lane_peak_fit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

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

  localparam logic [4:0] LAST_LAG  = 5'd16;
  localparam logic [2:0] LAST_STEP = 3'd5;
  localparam logic [1:0] LAST_SEG  = 2'd3;

  // ---------------------------------------------------------------- sequence
  // After the search every 40-bit sum is made 10 bits a cycle, lowest
  // first: the registers turn right by 10 bits, each adder reads bits 9:0
  // and writes bits 39:30, and seg_q counts the four cycles.
  typedef enum logic [2:0] {
    IDLE,
    SEARCH,
    SUMS,
    PICK,
    DIVIDE
  } state_t;

  state_t     state_q;
  logic [4:0] lag_q;
  logic [1:0] seg_q;
  logic [2:0] step_q;
  logic       last_lag;
  logic       last_seg;
  logic       last_step;

  assign last_lag  = corr_valid && (lag_q == LAST_LAG);
  assign last_seg  = seg_q == LAST_SEG;
  assign last_step = step_q == LAST_STEP;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      lag_q   <= '0;
      seg_q   <= '0;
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
            state_q <= SUMS;
            seg_q   <= '0;
          end
        end
        SUMS: begin
          seg_q <= seg_q + 2'd1;
          if (last_seg) begin
            state_q <= PICK;
          end
        end
        PICK: begin
          state_q <= DIVIDE;
          seg_q   <= '0;
          step_q  <= '0;
        end
        DIVIDE: begin
          seg_q <= seg_q + 2'd1;
          if (last_seg) begin
            step_q <= step_q + 3'd1;
          end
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
  // replaces it. The search keeps c(P-1), c(P) and c(P+1) as they are. The
  // compare is made of four 10-bit compares, so that no carry runs long.
  logic [39:0] best_q;
  logic [39:0] left_q;
  logic [39:0] right_q;
  logic [39:0] work_q;
  logic [4:0]  peak_q;
  logic        fall_due_q;
  logic [3:0]  seg_greater;
  logic [3:1]  seg_equal;
  logic        greater;
  logic        new_peak;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      seg_greater[k] = corr_value[10 * k +: 10] > best_q[10 * k +: 10];
    end
    for (int k = 1; k < 3; k++) begin
      seg_equal[k] = corr_value[10 * k +: 10] == best_q[10 * k +: 10];
    end
    seg_greater[3] = $signed(corr_value[39:30]) > $signed(best_q[39:30]);
    seg_equal[3]   = corr_value[39:30] == best_q[39:30];
  end

  assign greater  = seg_greater[3]
                 || (seg_equal[3] && seg_greater[2])
                 || (seg_equal[3] && seg_equal[2] && seg_greater[1])
                 || (seg_equal[3] && seg_equal[2] && seg_equal[1] && seg_greater[0]);
  assign new_peak = (lag_q == 5'd0) || greater;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fall_due_q <= 1'b0;
    end else if ((state_q == SEARCH) && corr_valid) begin
      fall_due_q <= new_peak;
    end
  end

  // ---------------------------------------------------------------- fit operands
  // rise = c(P) - c(P-1) and fall = c(P) - c(P+1) are at most 2^38, because
  // every sum is within 2^37. With a = c(P-1) - c(P+1) = fall - rise and
  // b = -(rise + fall) = c(P-1) + c(P+1) - 2 c(P), the fraction is
  // -sign(a) * round(8 |a| / |b|). For a peak inside the range rise is above
  // 0, so b is never 0 and |a| <= |b|. SUMS makes best_q |b|, work_q a and
  // left_q -a; |b| = 2 c(P) + ~c(P-1) + ~c(P+1) + 2 goes through a
  // carry-save row, whose +2 enters as its first carries. The carries and
  // the bit shifted in at bit 0 of a segment are registers, which the
  // state before sets for the first segment.
  logic [2:0]  carry_q;
  logic        major_q;
  logic        high_bit_q;
  logic        peak_edge;
  logic [9:0]  twice_best;
  logic [9:0]  span_sum;
  logic [9:0]  span_major;
  logic [9:0]  span_row;
  logic [10:0] span_total;
  logic [10:0] a_pos_total;
  logic [10:0] a_neg_total;

  assign peak_edge = (peak_q == 5'd0) || (peak_q == LAST_LAG);

  // high_bit_q is bit 9 of the segment before, or what the state before
  // set for the first segment
  assign twice_best  = {best_q[8:0], high_bit_q};
  assign span_sum    = twice_best ^ ~left_q[9:0] ^ ~right_q[9:0];
  assign span_major  = (twice_best & ~left_q[9:0])
                     | (twice_best & ~right_q[9:0])
                     | (~left_q[9:0] & ~right_q[9:0]);
  assign span_row    = {span_major[8:0], major_q};
  assign span_total  = {1'b0, span_sum} + {1'b0, span_row} + {10'd0, carry_q[0]};
  assign a_pos_total = {1'b0, left_q[9:0]} + {1'b0, ~right_q[9:0]} + {10'd0, carry_q[1]};
  assign a_neg_total = {1'b0, right_q[9:0]} + {1'b0, ~left_q[9:0]} + {10'd0, carry_q[2]};

  // ---------------------------------------------------------------- divider
  // Five non-restoring steps give floor(16 |a| / |b|), 0 to 16. work_q holds
  // the partial remainder t, which lies in [-|b|, |b|); the first t is
  // |a| - |b|, and each next one 2t - |b| after a t of 0 or more, else
  // 2t + |b|. The sign of t is the quotient bit and is known after the
  // fourth segment of a step. Every step reads 2t, so PICK stores |a| / 2
  // and puts the bit shifted out into high_bit_q.
  logic [4:0]  quotient_q;
  logic        remainder_neg_q;
  logic        negative_q;
  logic [9:0]  trial_base;
  logic [9:0]  trial_divisor;
  logic [10:0] trial_total;

  assign trial_base    = {work_q[8:0], high_bit_q};
  assign trial_divisor = remainder_neg_q ? best_q[9:0] : ~best_q[9:0];
  assign trial_total   = {1'b0, trial_base} + {1'b0, trial_divisor} + {10'd0, carry_q[0]};

  // ---------------------------------------------------------------- clock gate
  // The carries and the shifted-in bit are preset in every search cycle,
  // so they stay on the free clock. The sums, the quotient and the shift
  // load only in the cycles of fit_step.
  logic fit_step;
  logic gclk_fit;

  assign fit_step = ((state_q == SEARCH) && corr_valid)
                 || (state_q == SUMS)
                 || (state_q == PICK)
                 || (state_q == DIVIDE);

  clock_gate u_gate_fit (
    .clk         (clk),
    .enable      (fit_step),
    .test_enable (scan_en),
    .gclk        (gclk_fit)
  );

  always_ff @(posedge clk) begin
    case (state_q)
      SEARCH: begin
        carry_q    <= '1;
        major_q    <= 1'b1;
        high_bit_q <= 1'b0;
      end
      SUMS: begin
        carry_q    <= {a_neg_total[10], a_pos_total[10], span_total[10]};
        major_q    <= span_major[9];
        high_bit_q <= best_q[9];
      end
      PICK: begin
        if (work_q[39]) begin
          high_bit_q <= left_q[0];
        end else begin
          high_bit_q <= work_q[0];
        end
        carry_q[0] <= 1'b1;
      end
      DIVIDE: begin
        if (!last_step) begin
          if (last_seg) begin
            carry_q[0] <= !trial_total[9];
            high_bit_q <= 1'b0;
          end else begin
            carry_q[0] <= trial_total[10];
            high_bit_q <= work_q[9];
          end
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge gclk_fit) begin
    case (state_q)
      SEARCH: begin
        if (corr_valid) begin
          work_q <= corr_value;
          if (new_peak) begin
            best_q <= corr_value;
            left_q <= work_q;
            peak_q <= lag_q;
          end else if (fall_due_q) begin
            right_q <= corr_value;
          end
        end
      end
      SUMS: begin
        best_q  <= {span_total[9:0], best_q[39:10]};
        work_q  <= {a_pos_total[9:0], work_q[39:10]};
        left_q  <= {a_neg_total[9:0], left_q[39:10]};
        right_q <= {right_q[9:0], right_q[39:10]};
      end
      PICK: begin
        if (work_q[39]) begin
          work_q <= {1'b0, left_q[39:1]};
        end else begin
          work_q <= {1'b0, work_q[39:1]};
        end
        negative_q      <= !work_q[39] && !peak_edge;
        remainder_neg_q <= 1'b0;
      end
      DIVIDE: begin
        if (!last_step) begin
          best_q <= {best_q[9:0], best_q[39:10]};
          work_q <= {trial_total[9:0], work_q[39:10]};
          if (last_seg) begin
            quotient_q      <= {quotient_q[3:0], !trial_total[9]};
            remainder_neg_q <= trial_total[9];
          end
        end
      end
      default: begin
      end
    endcase
  end

  // ---------------------------------------------------------------- shift
  logic [3:0] fraction;
  logic [8:0] whole;

  assign fraction = peak_edge ? 4'd0 : 4'((5'(quotient_q) + 5'd1) >> 1);
  assign whole    = {peak_q - 5'd8, 4'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_busy <= 1'b0;
      reg_done <= 1'b0;
    end else begin
      reg_done <= 1'b0;
      if (reg_abort) begin
        reg_busy <= 1'b0;
      end else if (reg_start) begin
        reg_busy <= 1'b1;
      end else if ((state_q == DIVIDE) && last_step) begin
        reg_busy <= 1'b0;
        reg_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge gclk_fit or negedge rst_n) begin
    if (!rst_n) begin
      reg_shift <= '0;
    end else if (!reg_abort && !reg_start && (state_q == DIVIDE) && last_step) begin
      if (negative_q) begin
        reg_shift <= whole - {5'd0, fraction};
      end else begin
        reg_shift <= whole + {5'd0, fraction};
      end
    end
  end

endmodule
