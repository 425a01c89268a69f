// ============================================================================
// lag_unit.sv : one correlation lag, multiply and accumulate
// ============================================================================

module lag_unit (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        clear,
  input  logic [15:0] sample,
  input  logic [7:0]  booth_neg,
  input  logic [7:0]  booth_one,
  input  logic [7:0]  booth_two,
  output logic [39:0] acc,
  output logic [2:0]  acc_pending
);

  // The partial products are biased to unsigned rows, which adds the
  // constant -0x5555_0000 to every product. The accumulator is cleared to
  // 128 times that constant instead of 0, so no correction is added per
  // term. The clear comes with the edge that takes the first product.
  localparam logic [39:0] ACC_INIT = 40'hD5_5580_0000;

  // ---------------------------------------------------------------- clock gate
  logic gclk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // ---------------------------------------------------------------- booth rows
  logic [16:0] magnitude [8];
  logic [16:0] signed_row [8];
  logic [31:0] row [9];

  always_comb begin
    row[8] = '0;
    for (int k = 0; k < 8; k++) begin
      magnitude[k]  = '0;
      if (booth_one[k]) begin
        magnitude[k] = {sample[15], sample};
      end
      if (booth_two[k]) begin
        magnitude[k] = {sample, 1'b0};
      end
      signed_row[k] = magnitude[k] ^ {17{booth_neg[k]}};
      row[k]        = 32'({~signed_row[k][16], signed_row[k][15:0]}) << (2 * k);
      row[8][2 * k] = booth_neg[k];
    end
  end

  // ---------------------------------------------------------------- carry-save tree
  // 9 rows to 2 in four levels of 3:2 compressors
  logic [31:0] level1 [6];
  logic [31:0] level2 [4];
  logic [31:0] level3 [3];
  // bits that are always 0 are left unread (see product register)
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] product_sum;
  logic [31:0] product_carry;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    for (int g = 0; g < 3; g++) begin
      level1[2 * g]     = row[3 * g] ^ row[3 * g + 1] ^ row[3 * g + 2];
      level1[2 * g + 1] = ((row[3 * g] & row[3 * g + 1])
                         | (row[3 * g] & row[3 * g + 2])
                         | (row[3 * g + 1] & row[3 * g + 2])) << 1;
    end

    for (int g = 0; g < 2; g++) begin
      level2[2 * g]     = level1[3 * g] ^ level1[3 * g + 1] ^ level1[3 * g + 2];
      level2[2 * g + 1] = ((level1[3 * g] & level1[3 * g + 1])
                         | (level1[3 * g] & level1[3 * g + 2])
                         | (level1[3 * g + 1] & level1[3 * g + 2])) << 1;
    end

    level3[0] = level2[0] ^ level2[1] ^ level2[2];
    level3[1] = ((level2[0] & level2[1])
               | (level2[0] & level2[2])
               | (level2[1] & level2[2])) << 1;
    level3[2] = level2[3];

    product_sum   = level3[0] ^ level3[1] ^ level3[2];
    product_carry = ((level3[0] & level3[1])
                   | (level3[0] & level3[2])
                   | (level3[1] & level3[2])) << 1;
  end

  // ---------------------------------------------------------------- product register
  // Bit 31 of the sum row and bits 0, 1, 3 and 5 of the carry row are 0
  // for every input, so they are not stored.
  logic [30:0] sum_q;
  logic [27:0] carry_q;
  logic [31:0] sum_row;
  logic [31:0] carry_row;

  always_ff @(posedge gclk) begin
    sum_q   <= product_sum[30:0];
    carry_q <= {product_carry[31:6], product_carry[4], product_carry[2]};
  end

  assign sum_row   = {1'b0, sum_q};
  assign carry_row = {carry_q[27:2], 1'b0, carry_q[1], 1'b0, carry_q[0], 2'b00};

  // ---------------------------------------------------------------- accumulate
  // The adder is cut into four 10-bit segments, and the carry out of the
  // lower three is kept in acc_pending and added in the next cycle. The sum
  // is acc plus these carries at bits 10, 20 and 30; the correlator adds
  // them when it takes the sum over.
  logic [39:0] acc_sum;
  logic [39:0] acc_carry;
  logic [10:0] seg_total [3];
  logic [9:0]  top_total;
  logic [2:0]  seg_carry;

  always_comb begin
    acc_sum   = acc ^ {8'd0, sum_row} ^ {8'd0, carry_row};
    acc_carry = ((acc & {8'd0, sum_row})
               | (acc & {8'd0, carry_row})
               | ({8'd0, sum_row} & {8'd0, carry_row})) << 1;
    for (int g = 0; g < 3; g++) begin
      seg_total[g] = {1'b0, acc_sum[10 * g +: 10]} + {1'b0, acc_carry[10 * g +: 10]}
                   + {10'd0, (g == 0) ? 1'b0 : acc_pending[g - 1]};
      seg_carry[g] = seg_total[g][10];
    end
    top_total = acc_sum[39:30] + acc_carry[39:30] + {9'd0, acc_pending[2]};
  end

  always_ff @(posedge gclk) begin
    if (clear) begin
      acc         <= ACC_INIT;
      acc_pending <= '0;
    end else begin
      acc         <= {top_total, seg_total[2][9:0], seg_total[1][9:0], seg_total[0][9:0]};
      acc_pending <= seg_carry;
    end
  end

endmodule
