// ============================================================================
// coadd_merge.sv : round-robin beat merge and output skid
// ============================================================================

module coadd_merge #(
  parameter int LANES = 3
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // lane beats
  input  logic [LANES-1:0]        lane_out_valid,
  input  logic [LANES-1:0][127:0] lane_out_data,
  input  logic [LANES-1:0]        lane_out_header,
  input  logic [LANES-1:0]        lane_out_last,
  output logic [LANES-1:0]        lane_out_ready,

  // output pins
  output logic                    out_valid,
  input  logic                    out_ready,
  output logic [127:0]            out_data,
  output logic [1:0]              out_lane,
  output logic                    out_header,
  output logic                    out_last
);

  // ---------------------------------------------------------------- output and skid state
  logic         skid_valid_q;
  logic [127:0] skid_data_q;
  logic [1:0]   skid_lane_q;
  logic         skid_header_q;
  logic         skid_last_q;
  logic         out_load;

  // ---------------------------------------------------------------- arbitration
  // A grant is registered, so the lane granted this cycle is left out of the
  // next pick: its valid does not yet show whether a further beat follows.
  logic [1:0]       pointer_q;
  logic [LANES-1:0] request;
  logic [LANES-1:0] pick;
  logic [1:0]       pick_next;
  logic [1:0]       held;
  logic             pop;
  logic             allow;

  assign request = lane_out_valid & ~lane_out_ready;
  assign pop     = out_valid & out_ready;

  // room for a grant: beats in output, skid and flight stay at most two
  assign held    = 2'(out_valid) + 2'(skid_valid_q) + 2'(|lane_out_ready);
  assign allow   = (held < 2'd2) | ((held == 2'd2) & pop);

  // first requesting lane at or after the pointer
  always_comb begin
    logic found;
    found     = 1'b0;
    pick      = '0;
    pick_next = '0;
    for (int offset = 0; offset < LANES; offset++) begin
      for (int k = 0; k < LANES; k++) begin
        if (!found && request[k] && ((int'(pointer_q) + offset) % LANES == k)) begin
          found     = 1'b1;
          pick[k]   = 1'b1;
          pick_next = 2'((k + 1) % LANES);
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer_q      <= '0;
      lane_out_ready <= '0;
    end else begin
      lane_out_ready <= allow ? pick : '0;
      if (allow & (|pick)) begin
        pointer_q <= pick_next;
      end
    end
  end

  // ---------------------------------------------------------------- granted beat
  logic         land;
  logic [127:0] land_data;
  logic [1:0]   land_lane;
  logic         land_header;
  logic         land_last;

  always_comb begin
    land        = 1'b0;
    land_data   = '0;
    land_lane   = '0;
    land_header = 1'b0;
    land_last   = 1'b0;
    for (int k = 0; k < LANES; k++) begin
      if (lane_out_ready[k]) begin
        land        = lane_out_valid[k];
        land_data   = land_data | lane_out_data[k];
        land_lane   = land_lane | 2'(k);
        land_header = land_header | lane_out_header[k];
        land_last   = land_last | lane_out_last[k];
      end
    end
  end

  // ---------------------------------------------------------------- output and skid registers

  assign out_load = ~out_valid | out_ready;

  // Both enables take out_ready from the port, since a beat moves in the
  // cycle that it is taken.
  logic gclk_output;
  logic gclk_skid;

  clock_gate u_gate_output (
    .clk         (clk),
    .enable      (out_load & (skid_valid_q | land)),
    .test_enable (scan_en),
    .gclk        (gclk_output)
  );

  clock_gate u_gate_skid (
    .clk         (clk),
    .enable      (land & (skid_valid_q | ~out_load)),
    .test_enable (scan_en),
    .gclk        (gclk_skid)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid    <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      if (out_load) begin
        out_valid <= skid_valid_q | land;
      end
      skid_valid_q <= out_load ? (skid_valid_q & land) : (skid_valid_q | land);
    end
  end

  always_ff @(posedge gclk_output or negedge rst_n) begin
    if (!rst_n) begin
      out_data   <= '0;
      out_lane   <= '0;
      out_header <= 1'b0;
      out_last   <= 1'b0;
    end else begin
      if (skid_valid_q) begin
        out_data   <= skid_data_q;
        out_lane   <= skid_lane_q;
        out_header <= skid_header_q;
        out_last   <= skid_last_q;
      end else begin
        out_data   <= land_data;
        out_lane   <= land_lane;
        out_header <= land_header;
        out_last   <= land_last;
      end
    end
  end

  // skid takes the landing beat whenever the output keeps its own
  always_ff @(posedge gclk_skid) begin
    skid_data_q   <= land_data;
    skid_lane_q   <= land_lane;
    skid_header_q <= land_header;
    skid_last_q   <= land_last;
  end

endmodule
