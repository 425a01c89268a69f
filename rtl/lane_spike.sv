// ============================================================================
// lane_spike.sv : running mean, threshold test and replacement
// ============================================================================

module lane_spike (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        spike_enable,

  // pass values
  input  logic [3:0]  pass_mean_count,
  input  logic [15:0] pass_threshold,

  // A(i) in step i + 11, y(i) in step i + 13
  input  logic [19:0] sum_old,
  input  logic [15:0] interp_y,

  // sample to add and its spike flag, in step i + 14
  output logic [15:0] spike_value,
  output logic        spike_hit
);

  // ---------------------------------------------------------------- sizes
  // A(i) sums at most 15 pixels, so it fits 20 bits, and A(i) * R(m) with
  // the rounding constant fits 37.
  localparam int SUM_BITS  = 20;
  localparam int PROD_BITS = 37;

  // ---------------------------------------------------------------- clock gate
  logic gclk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (spike_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // ---------------------------------------------------------------- reciprocal table
  // R(m) = round(65536 / m)
  logic [17:0] recip;

  always_comb begin
    case (pass_mean_count)
      4'd1:    recip = 18'd65536;
      4'd2:    recip = 18'd32768;
      4'd3:    recip = 18'd21845;
      4'd4:    recip = 18'd16384;
      4'd5:    recip = 18'd13107;
      4'd6:    recip = 18'd10923;
      4'd7:    recip = 18'd9362;
      4'd8:    recip = 18'd8192;
      4'd9:    recip = 18'd7282;
      4'd10:   recip = 18'd6554;
      4'd11:   recip = 18'd5958;
      4'd12:   recip = 18'd5461;
      4'd13:   recip = 18'd5041;
      4'd14:   recip = 18'd4681;
      4'd15:   recip = 18'd4369;
      default: recip = 18'd0;
    endcase
  end

  // ---------------------------------------------------------------- partial products
  // Radix-4 Booth digits of R(m) select 0, A or 2A. Each row holds its sign
  // bit inverted and the correction row takes the 2^20 of each inversion
  // back. The +1 of a negative digit and the rounding constant 2^15 sit in
  // the correction row.
  function automatic logic [PROD_BITS-1:0] sign_fix();
    sign_fix = '0;
    for (int j = 0; j < 9; j++) begin
      sign_fix = sign_fix - (PROD_BITS'(1) << (SUM_BITS + 2 * j));
    end
  endfunction

  localparam logic [PROD_BITS-1:0] SIGN_FIX = sign_fix();

  function automatic logic [PROD_BITS-1:0] csa_sum(input logic [PROD_BITS-1:0] a,
                                                   input logic [PROD_BITS-1:0] b,
                                                   input logic [PROD_BITS-1:0] c);
    csa_sum = a ^ b ^ c;
  endfunction

  function automatic logic [PROD_BITS-1:0] csa_carry(input logic [PROD_BITS-1:0] a,
                                                     input logic [PROD_BITS-1:0] b,
                                                     input logic [PROD_BITS-1:0] c);
    csa_carry = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // carry row without its zero bit 0, for the registers
  function automatic logic [PROD_BITS-1:1] csa_carry_top(input logic [PROD_BITS-1:0] a,
                                                         input logic [PROD_BITS-1:0] b,
                                                         input logic [PROD_BITS-1:0] c);
    csa_carry_top = (PROD_BITS-1)'((a & b) | (a & c) | (b & c));
  endfunction

  logic [18:0]               recip_bits;
  logic [9:0][PROD_BITS-1:0] row;

  assign recip_bits = {recip, 1'b0};

  always_comb begin
    row[9]     = SIGN_FIX;
    row[9][15] = 1'b1;
    for (int j = 0; j < 9; j++) begin
      logic [2:0]          digit;
      logic                one;
      logic                two;
      logic                neg;
      logic [SUM_BITS:0]   pick;

      digit = recip_bits[2*j +: 3];
      one   = digit[1] ^ digit[0];
      two   = (digit == 3'b100) | (digit == 3'b011);
      neg   = digit[2];
      pick  = ({(SUM_BITS+1){one}} & {sum_old[SUM_BITS-1], sum_old}) | ({(SUM_BITS+1){two}} & {sum_old, 1'b0});
      pick  = pick ^ {(SUM_BITS+1){neg}};

      row[j]        = PROD_BITS'({~pick[SUM_BITS], pick[SUM_BITS-1:0]}) << (2 * j);
      row[9][2 * j] = neg;
    end
  end

  // ten rows to two
  logic [6:0][PROD_BITS-1:0] level1;
  logic [4:0][PROD_BITS-1:0] level2;
  logic [3:0][PROD_BITS-1:0] level3;
  logic [2:0][PROD_BITS-1:0] level4;
  logic [PROD_BITS-1:0]      prod_sum_next;
  logic [PROD_BITS-1:1]      prod_carry_next;

  assign level1[0] = csa_sum(row[0], row[1], row[2]);
  assign level1[1] = csa_carry(row[0], row[1], row[2]);
  assign level1[2] = csa_sum(row[3], row[4], row[5]);
  assign level1[3] = csa_carry(row[3], row[4], row[5]);
  assign level1[4] = csa_sum(row[6], row[7], row[8]);
  assign level1[5] = csa_carry(row[6], row[7], row[8]);
  assign level1[6] = row[9];
  assign level2[0] = csa_sum(level1[0], level1[1], level1[2]);
  assign level2[1] = csa_carry(level1[0], level1[1], level1[2]);
  assign level2[2] = csa_sum(level1[3], level1[4], level1[5]);
  assign level2[3] = csa_carry(level1[3], level1[4], level1[5]);
  assign level2[4] = level1[6];
  assign level3[0] = csa_sum(level2[0], level2[1], level2[2]);
  assign level3[1] = csa_carry(level2[0], level2[1], level2[2]);
  assign level3[2] = level2[3];
  assign level3[3] = level2[4];
  assign level4[0] = csa_sum(level3[0], level3[1], level3[2]);
  assign level4[1] = csa_carry(level3[0], level3[1], level3[2]);
  assign level4[2] = level3[3];
  assign prod_sum_next   = csa_sum(level4[0], level4[1], level4[2]);
  assign prod_carry_next = csa_carry_top(level4[0], level4[1], level4[2]);

  logic [PROD_BITS-1:0] prod_sum;
  logic [PROD_BITS-1:1] prod_carry;

  always_ff @(posedge gclk) begin
    prod_sum   <= prod_sum_next;
    prod_carry <= prod_carry_next;
  end

  // ---------------------------------------------------------------- mean
  logic [20:0] scaled;
  logic [15:0] unused_fraction;
  logic [15:0] mean_next;
  logic [15:0] mean;

  assign {scaled, unused_fraction} = prod_sum + {prod_carry, 1'b0};

  always_comb begin
    if (scaled[20:15] == {6{scaled[15]}}) begin
      mean_next = scaled[15:0];
    end else if (scaled[20]) begin
      mean_next = 16'h8000;
    end else begin
      mean_next = 16'h7FFF;
    end
  end

  always_ff @(posedge gclk) begin
    mean <= mean_next;
  end

  // ---------------------------------------------------------------- threshold test
  // |y - mean| > T, as y - mean - T - 1 >= 0 or mean - y - T - 1 >= 0
  logic        test_on;
  logic [17:0] y_wide;
  logic [17:0] mean_wide;
  logic [17:0] limit_wide;
  logic        above;
  logic        below;
  logic [16:0] unused_above;
  logic [16:0] unused_below;
  logic        hit_next;
  logic [15:0] value;
  logic        hit;

  assign test_on    = pass_mean_count != 4'd0;
  assign y_wide     = {{2{interp_y[15]}}, interp_y};
  assign mean_wide  = {{2{mean[15]}}, mean};
  assign limit_wide = {2'b00, pass_threshold} + 18'd1;
  assign {above, unused_above} = y_wide - mean_wide - limit_wide;
  assign {below, unused_below} = mean_wide - y_wide - limit_wide;
  assign hit_next   = test_on & (~above | ~below);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      hit <= 1'b0;
    end else begin
      hit <= hit_next;
    end
  end

  always_ff @(posedge gclk) begin
    value <= hit_next ? mean : interp_y;
  end

  assign spike_value = value;
  assign spike_hit   = hit;

endmodule
