// ============================================================================
// lane_interp.sv : eight-tap sixteen-phase interpolator, one sample per cycle
// ============================================================================

module lane_interp
  import lane_coeffs::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // pass values
  input  logic        pass_start,
  input  logic        pass_input,
  input  logic [8:0]  pass_shift,
  input  logic        stage_advance,

  // buffer read port
  output logic        buf_re,
  output logic [7:0]  buf_addr,
  input  logic [63:0] buf_rdata,

  // sample i, in the pass step i + 13
  output logic [15:0] interp_y
);

  // ---------------------------------------------------------------- sizes
  // Steps count from the cycle after pass_start. Step k feeds sample
  // s - 3 + k, and y(i) is in the output register in step i + 13, so y(1023)
  // is made in step LAST_STEP. The eight products and the rounding constant
  // fit 31 bits for every phase of the table.
  localparam int          SUM_BITS  = 31;
  localparam int          FEED_BITS = 12;
  localparam logic [10:0] LAST_STEP = 11'd1035;

  // ---------------------------------------------------------------- clock gates
  logic run;
  logic read_held;
  logic gate_main;
  logic gate_word;
  logic gclk;
  logic gclk_word;

  assign gate_main = (pass_start & pass_input) | (run & stage_advance);
  assign gate_word = run & stage_advance & read_held;

  clock_gate u_gate_main (
    .clk         (clk),
    .enable      (gate_main),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  clock_gate u_gate_word (
    .clk         (clk),
    .enable      (gate_word),
    .test_enable (scan_en),
    .gclk        (gclk_word)
  );

  // ---------------------------------------------------------------- feed counter
  logic [10:0]                 step;
  logic signed [FEED_BITS-1:0] feed;
  logic signed [FEED_BITS-1:0] feed_first;
  logic                        feed_inside;
  logic                        read_now;

  // first sample s - 3, s = floor(shift / 16)
  assign feed_first  = FEED_BITS'(signed'(pass_shift[8:4])) - FEED_BITS'(3);
  assign feed_inside = feed[FEED_BITS-1:10] == '0;
  assign read_now    = run & feed_inside & ((feed[1:0] == 2'd0) | (step == 11'd0));

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      run  <= 1'b0;
      step <= '0;
      feed <= '0;
    end else if (pass_start) begin
      run  <= 1'b1;
      step <= '0;
      feed <= feed_first;
    end else begin
      run  <= step != LAST_STEP;
      step <= step + 11'd1;
      feed <= feed + FEED_BITS'(1);
    end
  end

  assign buf_re   = read_now & stage_advance;
  assign buf_addr = feed[9:2];

  // ---------------------------------------------------------------- sample select
  logic       held_inside;
  logic [1:0] held_lane;
  logic       pick_inside;
  logic [1:0] pick_lane;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      read_held   <= 1'b0;
      held_inside <= 1'b0;
      held_lane   <= '0;
      pick_inside <= 1'b0;
      pick_lane   <= '0;
    end else begin
      read_held   <= read_now;
      held_inside <= run & feed_inside;
      held_lane   <= feed[1:0];
      pick_inside <= held_inside;
      pick_lane   <= held_lane;
    end
  end

  // buffer word, taken in the cycle after its read and held for four samples
  logic [63:0] word;

  always_ff @(posedge gclk_word) begin
    word <= buf_rdata;
  end

  // ---------------------------------------------------------------- tap line
  // taps[t] holds x(n - 7 + t) after sample n is shifted in, zero outside
  // the interferogram
  logic [7:0][15:0] taps;
  logic [15:0]      sample;

  assign sample = pick_inside ? word[16*pick_lane +: 16] : 16'd0;

  always_ff @(posedge gclk) begin
    taps <= {sample, taps[7:1]};
  end

  // ---------------------------------------------------------------- partial products
  // Radix-4 Booth digits of the coefficient select 0, x or 2x. A row holds
  // its sign bit inverted, and the constant of every tap's correction row
  // takes back the 2^16 that each inversion adds. The +1 of a negative digit
  // sits in the correction row at the digit's weight, and the rounding
  // constant 2^13 in tap 0's correction row.
  function automatic logic [SUM_BITS-1:0] sign_fix();
    sign_fix = '0;
    for (int j = 0; j < 8; j++) begin
      sign_fix = sign_fix - (SUM_BITS'(1) << (16 + 2 * j));
    end
  endfunction

  localparam logic [SUM_BITS-1:0] SIGN_FIX = sign_fix();

  // The taps decode straight from pass_shift, which lane_ctrl holds for the
  // whole pass, so they need no register of their own.
  logic [3:0] phase;

  assign phase = pass_shift[3:0];

  function automatic logic [SUM_BITS-1:0] csa_sum(input logic [SUM_BITS-1:0] a,
                                                  input logic [SUM_BITS-1:0] b,
                                                  input logic [SUM_BITS-1:0] c);
    csa_sum = a ^ b ^ c;
  endfunction

  function automatic logic [SUM_BITS-1:0] csa_carry(input logic [SUM_BITS-1:0] a,
                                                    input logic [SUM_BITS-1:0] b,
                                                    input logic [SUM_BITS-1:0] c);
    csa_carry = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // carry row without its zero bit 0, for the registers
  function automatic logic [SUM_BITS-1:1] csa_carry_top(input logic [SUM_BITS-1:0] a,
                                                        input logic [SUM_BITS-1:0] b,
                                                        input logic [SUM_BITS-1:0] c);
    csa_carry_top = (SUM_BITS-1)'((a & b) | (a & c) | (b & c));
  endfunction

  logic [7:0][SUM_BITS-1:0] tap_sum;
  logic [7:0][SUM_BITS-1:1] tap_carry;

  for (genvar t = 0; t < 8; t++) begin : g_tap
    logic signed [15:0]       h;
    logic [16:0]              h_bits;
    logic [8:0][SUM_BITS-1:0] row;
    logic [5:0][SUM_BITS-1:0] level1;
    logic [3:0][SUM_BITS-1:0] level2;
    logic [2:0][SUM_BITS-1:0] level3;

    assign h      = coeff(phase, 3'(t));
    assign h_bits = {h, 1'b0};

    always_comb begin
      row[8] = SIGN_FIX;
      if (t == 0) begin
        row[8][13] = 1'b1;
      end
      for (int j = 0; j < 8; j++) begin
        logic [2:0]  digit;
        logic        one;
        logic        two;
        logic        neg;
        logic [16:0] pick;

        digit = h_bits[2*j +: 3];
        one   = digit[1] ^ digit[0];
        two   = (digit == 3'b100) | (digit == 3'b011);
        neg   = digit[2];
        pick  = ({17{one}} & {taps[t][15], taps[t]}) | ({17{two}} & {taps[t], 1'b0});
        pick  = pick ^ {17{neg}};

        row[j]         = SUM_BITS'({~pick[16], pick[15:0]}) << (2 * j);
        row[8][2 * j]  = neg;
      end
    end

    // nine rows to two
    assign level1[0] = csa_sum(row[0], row[1], row[2]);
    assign level1[1] = csa_carry(row[0], row[1], row[2]);
    assign level1[2] = csa_sum(row[3], row[4], row[5]);
    assign level1[3] = csa_carry(row[3], row[4], row[5]);
    assign level1[4] = csa_sum(row[6], row[7], row[8]);
    assign level1[5] = csa_carry(row[6], row[7], row[8]);
    assign level2[0] = csa_sum(level1[0], level1[1], level1[2]);
    assign level2[1] = csa_carry(level1[0], level1[1], level1[2]);
    assign level2[2] = csa_sum(level1[3], level1[4], level1[5]);
    assign level2[3] = csa_carry(level1[3], level1[4], level1[5]);
    assign level3[0] = csa_sum(level2[0], level2[1], level2[2]);
    assign level3[1] = csa_carry(level2[0], level2[1], level2[2]);
    assign level3[2] = level2[3];
    assign tap_sum[t]   = csa_sum(level3[0], level3[1], level3[2]);
    assign tap_carry[t] = csa_carry_top(level3[0], level3[1], level3[2]);
  end

  // ---------------------------------------------------------------- product registers
  logic [7:0][SUM_BITS-1:0] prod_sum;
  logic [7:0][SUM_BITS-1:1] prod_carry;

  always_ff @(posedge gclk) begin
    prod_sum   <= tap_sum;
    prod_carry <= tap_carry;
  end

  // ---------------------------------------------------------------- tap tree
  logic [15:0][SUM_BITS-1:0] leaf;
  logic [10:0][SUM_BITS-1:0] tree1;
  logic [7:0][SUM_BITS-1:0]  tree2;
  logic [5:0][SUM_BITS-1:0]  tree3;
  logic [3:0][SUM_BITS-1:0]  tree4;
  logic [2:0][SUM_BITS-1:0]  tree5;
  logic [SUM_BITS-1:0]       total_sum;
  logic [SUM_BITS-1:1]       total_carry;

  for (genvar t = 0; t < 8; t++) begin : g_leaf
    assign leaf[2*t]   = prod_sum[t];
    assign leaf[2*t+1] = {prod_carry[t], 1'b0};
  end

  // sixteen rows to two
  assign tree1[0]  = csa_sum(leaf[0], leaf[1], leaf[2]);
  assign tree1[1]  = csa_carry(leaf[0], leaf[1], leaf[2]);
  assign tree1[2]  = csa_sum(leaf[3], leaf[4], leaf[5]);
  assign tree1[3]  = csa_carry(leaf[3], leaf[4], leaf[5]);
  assign tree1[4]  = csa_sum(leaf[6], leaf[7], leaf[8]);
  assign tree1[5]  = csa_carry(leaf[6], leaf[7], leaf[8]);
  assign tree1[6]  = csa_sum(leaf[9], leaf[10], leaf[11]);
  assign tree1[7]  = csa_carry(leaf[9], leaf[10], leaf[11]);
  assign tree1[8]  = csa_sum(leaf[12], leaf[13], leaf[14]);
  assign tree1[9]  = csa_carry(leaf[12], leaf[13], leaf[14]);
  assign tree1[10] = leaf[15];
  assign tree2[0]  = csa_sum(tree1[0], tree1[1], tree1[2]);
  assign tree2[1]  = csa_carry(tree1[0], tree1[1], tree1[2]);
  assign tree2[2]  = csa_sum(tree1[3], tree1[4], tree1[5]);
  assign tree2[3]  = csa_carry(tree1[3], tree1[4], tree1[5]);
  assign tree2[4]  = csa_sum(tree1[6], tree1[7], tree1[8]);
  assign tree2[5]  = csa_carry(tree1[6], tree1[7], tree1[8]);
  assign tree2[6]  = tree1[9];
  assign tree2[7]  = tree1[10];
  assign tree3[0]  = csa_sum(tree2[0], tree2[1], tree2[2]);
  assign tree3[1]  = csa_carry(tree2[0], tree2[1], tree2[2]);
  assign tree3[2]  = csa_sum(tree2[3], tree2[4], tree2[5]);
  assign tree3[3]  = csa_carry(tree2[3], tree2[4], tree2[5]);
  assign tree3[4]  = tree2[6];
  assign tree3[5]  = tree2[7];
  assign tree4[0]  = csa_sum(tree3[0], tree3[1], tree3[2]);
  assign tree4[1]  = csa_carry(tree3[0], tree3[1], tree3[2]);
  assign tree4[2]  = csa_sum(tree3[3], tree3[4], tree3[5]);
  assign tree4[3]  = csa_carry(tree3[3], tree3[4], tree3[5]);
  assign tree5[0]  = csa_sum(tree4[0], tree4[1], tree4[2]);
  assign tree5[1]  = csa_carry(tree4[0], tree4[1], tree4[2]);
  assign tree5[2]  = tree4[3];
  assign total_sum   = csa_sum(tree5[0], tree5[1], tree5[2]);
  assign total_carry = csa_carry_top(tree5[0], tree5[1], tree5[2]);

  logic [SUM_BITS-1:0] acc_sum;
  logic [SUM_BITS-1:1] acc_carry;

  always_ff @(posedge gclk) begin
    acc_sum   <= total_sum;
    acc_carry <= total_carry;
  end

  // ---------------------------------------------------------------- round and saturate
  logic [16:0] scaled;
  logic [13:0] unused_fraction;
  logic [15:0] y_next;
  logic [15:0] y;

  assign {scaled, unused_fraction} = acc_sum + {acc_carry, 1'b0};

  always_comb begin
    if (scaled[16] == scaled[15]) begin
      y_next = scaled[15:0];
    end else if (scaled[16]) begin
      y_next = 16'h8000;
    end else begin
      y_next = 16'h7FFF;
    end
  end

  always_ff @(posedge gclk) begin
    y <= y_next;
  end

  assign interp_y = y;

endmodule
