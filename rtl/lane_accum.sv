// ============================================================================
// lane_accum.sv : stage B sequence, 512x64 sums and drain beats
// ============================================================================

module lane_accum (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // pass values and status
  input  logic        pass_start,
  input  logic        pass_input,
  input  logic        pass_add,
  input  logic        pass_drain,
  output logic        pass_busy,
  output logic        pass_done,
  output logic [10:0] pass_spikes,

  // whole-stage advance, low while the output buffer is full
  output logic        stage_advance,
  output logic        spike_enable,

  // spike test
  output logic [19:0] sum_old,
  input  logic [15:0] spike_value,
  input  logic        spike_hit,

  // output buffer
  input  logic        ob_full,
  output logic        ob_push,
  output logic        ob_push_header,
  output logic        ob_push_last,
  output logic [79:0] ob_push_data
);

  // ---------------------------------------------------------------- schedule
  // Steps count from the cycle after pass_start and advance together in the
  // whole of stage B. Word w is read in step 2w + 7 and its data is taken in
  // step 2w + 9, a cycle after it first appears, so no path from the macro
  // has to be met in one cycle. Sample i's sum goes to the spike test in
  // step i + 11, meets y(i) in step i + 13, and word w is written in step
  // 2w + 16. Reads fall in odd steps, writes in even ones.
  localparam logic [10:0] READ_FIRST  = 11'd7;
  localparam logic [10:0] READ_LAST   = 11'd1029;
  localparam logic [10:0] TAKE_FIRST  = 11'd9;
  localparam logic [10:0] TAKE_LAST   = 11'd1031;
  localparam logic [10:0] BEAT_FIRST  = 11'd12;
  localparam logic [10:0] BEAT_LAST   = 11'd1032;
  localparam logic [10:0] HIT_FIRST   = 11'd14;
  localparam logic [10:0] HIT_LAST    = 11'd1037;
  localparam logic [10:0] WRITE_FIRST = 11'd16;
  localparam logic [10:0] LAST_STEP   = 11'd1038;
  localparam int          SUM_BITS    = 20;

  // ---------------------------------------------------------------- pass state
  logic        run;
  logic [10:0] step;
  logic        input_on;
  logic        add_on;
  logic        drain_on;
  logic        read_on;
  logic        read_now;
  logic        write_now;
  logic        take_now;
  logic        keep_now;
  logic        beat_now;
  logic        header_now;
  logic        push_now;
  logic        count_now;

  assign read_now   = run & read_on & step[0] & (step >= READ_FIRST) & (step <= READ_LAST);
  assign take_now   = run & read_on & step[0] & (step >= TAKE_FIRST) & (step <= TAKE_LAST);
  assign write_now  = run & input_on & ~step[0] & (step >= WRITE_FIRST);
  assign beat_now   = run & drain_on & (step[1:0] == 2'd0) & (step >= BEAT_FIRST) & (step <= BEAT_LAST);
  assign keep_now   = run & drain_on & (step[1:0] == 2'd2) & (step >= BEAT_FIRST - 11'd2) & (step < BEAT_LAST);
  assign header_now = run & drain_on & (step == 11'd0);
  assign push_now   = header_now | beat_now;
  assign count_now  = input_on & (step >= HIT_FIRST) & (step <= HIT_LAST) & spike_hit;

  // Stall while a beat is due and the output buffer is full. A stall stops
  // every step register of stage B and issues no access, so the read data
  // of both memories stays as the last read left it. Read data is taken in
  // the same step as without the stall, only later in time.
  assign stage_advance = ~(push_now & ob_full);
  assign spike_enable  = run & input_on & stage_advance;

  // ---------------------------------------------------------------- clock gates
  logic gate_main;
  logic gate_take;
  logic gate_keep;
  logic gclk;
  logic gclk_take;
  logic gclk_keep;

  assign gate_main = pass_start | (run & stage_advance);
  assign gate_take = take_now & stage_advance;
  assign gate_keep = keep_now & stage_advance;

  clock_gate u_gate_main (
    .clk         (clk),
    .enable      (gate_main),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  clock_gate u_gate_take (
    .clk         (clk),
    .enable      (gate_take),
    .test_enable (scan_en),
    .gclk        (gclk_take)
  );

  clock_gate u_gate_keep (
    .clk         (clk),
    .enable      (gate_keep),
    .test_enable (scan_en),
    .gclk        (gclk_keep)
  );

  // ---------------------------------------------------------------- sequence
  logic [8:0]  read_addr;
  logic [8:0]  write_addr;
  logic [10:0] spikes;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      run        <= 1'b0;
      step       <= '0;
      input_on   <= 1'b0;
      add_on     <= 1'b0;
      drain_on   <= 1'b0;
      read_on    <= 1'b0;
      read_addr  <= '0;
      write_addr <= '0;
      spikes     <= '0;
    end else if (pass_start) begin
      run        <= 1'b1;
      step       <= '0;
      input_on   <= pass_input;
      add_on     <= pass_add;
      drain_on   <= pass_drain;
      read_on    <= pass_add | pass_drain;
      read_addr  <= '0;
      write_addr <= '0;
      spikes     <= '0;
    end else begin
      run  <= step != LAST_STEP;
      step <= step + 11'd1;
      if (read_now) begin
        read_addr <= read_addr + 9'd1;
      end
      if (write_now) begin
        write_addr <= write_addr + 9'd1;
      end
      if (count_now) begin
        spikes <= spikes + 11'd1;
      end
    end
  end

  // done pulse on the free clock, since the gated one stops with run
  logic done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= run & stage_advance & (step == LAST_STEP);
    end
  end

  assign pass_busy   = run;
  assign pass_done   = done;
  assign pass_spikes = spikes;

  // ---------------------------------------------------------------- sums memory
  logic [63:0] sram_rdata;
  logic [63:0] sram_wdata;
  logic [8:0]  sram_addr;
  logic        sram_cs;

  assign sram_cs   = (read_now | write_now) & stage_advance;
  assign sram_addr = write_now ? write_addr : read_addr;

  sram_1p #(
    .WORDS (512),
    .BITS  (64)
  ) u_sums (
    .clk   (clk),
    .cs    (sram_cs),
    .we    (write_now),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .wmask ({64{1'b1}}),
    .rdata (sram_rdata)
  );

  // ---------------------------------------------------------------- read data
  // Sums of at most 16 pixels fit 20 bits, and every word is written
  // sign-extended, so bits 31:20 of each half repeat bit 19.
  logic [23:0]              unused_rdata;
  logic [1:0][SUM_BITS-1:0] taken;

  assign unused_rdata = {sram_rdata[63:52], sram_rdata[31:20]};
  logic [1:0][SUM_BITS-1:0] kept;

  always_ff @(posedge gclk_take) begin
    taken[0] <= sram_rdata[SUM_BITS-1:0];
    taken[1] <= sram_rdata[32 +: SUM_BITS];
  end

  // even word of a beat, held while the odd one is read
  always_ff @(posedge gclk_keep) begin
    kept <= taken;
  end

  // ---------------------------------------------------------------- old sums
  // sample 2w in step 2w + 10, 2w + 1 in step 2w + 11
  logic [3:0][SUM_BITS-1:0] old;

  always_ff @(posedge gclk) begin
    old <= {old[2:0], taken[step[0]]};
  end

  assign sum_old = old[0];

  // ---------------------------------------------------------------- new sums
  logic [SUM_BITS-1:0] value_wide;
  logic [SUM_BITS-1:0] fresh;
  logic [SUM_BITS-1:0] fresh_odd;
  logic [SUM_BITS-1:0] fresh_even;

  assign value_wide = SUM_BITS'(signed'(spike_value));
  assign fresh      = add_on ? old[3] + value_wide : value_wide;

  always_ff @(posedge gclk) begin
    fresh_odd  <= fresh;
    fresh_even <= fresh_odd;
  end

  assign sram_wdata = {{(32-SUM_BITS){fresh_odd[SUM_BITS-1]}}, fresh_odd,
                       {(32-SUM_BITS){fresh_even[SUM_BITS-1]}}, fresh_even};

  // ---------------------------------------------------------------- drain beats
  assign ob_push        = push_now & ~ob_full;
  assign ob_push_header = header_now;
  assign ob_push_last   = step == BEAT_LAST;
  assign ob_push_data   = {taken, kept};

endmodule
