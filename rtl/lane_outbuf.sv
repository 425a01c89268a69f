// ============================================================================
// lane_outbuf.sv : four-beat output buffer of a lane
// ============================================================================

module lane_outbuf (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // beats from the accumulator
  input  logic         ob_push,
  input  logic         ob_push_header,
  input  logic         ob_push_last,
  input  logic [79:0]  ob_push_data,
  output logic         ob_full,

  // header of the bin being drained, held for its pass
  input  logic [127:0] pass_header,

  // merge
  output logic         lane_out_valid,
  input  logic         lane_out_ready,
  output logic [127:0] lane_out_data,
  output logic         lane_out_header,
  output logic         lane_out_last
);

  localparam int SUM_BITS = 20;

  // ---------------------------------------------------------------- pointers
  logic [1:0] write_ptr;
  logic [1:0] read_ptr;
  logic [2:0] count;
  logic       pop;

  assign pop = lane_out_valid & lane_out_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      if (ob_push) begin
        write_ptr <= write_ptr + 2'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 2'd1;
      end
      if (ob_push & ~pop) begin
        count <= count + 3'd1;
      end else if (pop & ~ob_push) begin
        count <= count - 3'd1;
      end
    end
  end

  assign ob_full        = count[2];
  assign lane_out_valid = count != 3'd0;

  // ---------------------------------------------------------------- entries
  // Each entry has its own clock gate, opened only to write it. A header
  // entry keeps no data: the header is still held when it leaves, because
  // the 256 sum beats behind it cannot all enter a four-beat buffer first.
  logic [3:0][79:0] entry_data;
  logic [3:0]       entry_header;
  logic [3:0]       entry_last;

  for (genvar e = 0; e < 4; e++) begin : g_entry
    logic        gclk;
    logic [79:0] data;
    logic        header;
    logic        last;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (ob_push & (write_ptr == 2'(e))),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        header <= 1'b0;
        last   <= 1'b0;
      end else begin
        header <= ob_push_header;
        last   <= ob_push_last;
      end
    end

    always_ff @(posedge gclk) begin
      data <= ob_push_data;
    end

    assign entry_data[e]   = data;
    assign entry_header[e] = header;
    assign entry_last[e]   = last;
  end

  // ---------------------------------------------------------------- head of the queue
  logic [79:0]  head;
  logic [127:0] head_sums;

  assign head = entry_data[read_ptr];

  for (genvar k = 0; k < 4; k++) begin : g_sum
    assign head_sums[32*k +: 32] = 32'(signed'(head[SUM_BITS*k +: SUM_BITS]));
  end

  assign lane_out_header = entry_header[read_ptr];
  assign lane_out_last   = entry_last[read_ptr];
  assign lane_out_data   = lane_out_header ? pass_header : head_sums;

endmodule
