// ============================================================================
// coadd_reference.sv : reference memory and slot schedule
// ============================================================================

module coadd_reference
  import coadd_pkg::REF_LATENCY;
#(
  parameter int LANES = 3
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // lane reads
  output logic [1:0]            ref_slot,
  input  logic [LANES-1:0]      ref_req,
  input  logic [LANES-1:0][7:0] ref_addr,
  output logic [LANES-1:0]      ref_rvalid,
  output logic [63:0]           ref_rdata,

  // register access, 32-bit halves
  input  logic                  bus_req,
  input  logic                  bus_write,
  input  logic [8:0]            bus_addr,
  input  logic [31:0]           bus_wdata,
  input  logic [3:0]            bus_wstrb,
  output logic                  bus_done,
  output logic [31:0]           bus_rdata
);

  // ---------------------------------------------------------------- slot counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_slot <= '0;
    end else begin
      ref_slot <= ref_slot + 2'd1;
    end
  end

  // ---------------------------------------------------------------- slot owner
  logic [LANES-1:0] lane_take;
  logic [7:0]       lane_addr;

  always_comb begin
    lane_addr = '0;
    for (int k = 0; k < LANES; k++) begin
      lane_take[k] = (ref_slot == 2'(k)) & ref_req[k];
      lane_addr    = lane_addr | (lane_take[k] ? ref_addr[k] : 8'd0);
    end
  end

  // ---------------------------------------------------------------- pending register access
  logic        pend_q;
  logic        sent_q;
  logic        pend_write_q;
  logic [8:0]  pend_addr_q;
  logic [31:0] pend_wdata_q;
  logic [3:0]  pend_wstrb_q;
  logic        bus_take;

  // any slot whose lane does not read
  assign bus_take = pend_q & ~sent_q & ~(|lane_take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pend_q <= 1'b0;
      sent_q <= 1'b0;
    end else begin
      if (bus_req) begin
        pend_q <= 1'b1;
        sent_q <= 1'b0;
      end else if (bus_done) begin
        pend_q <= 1'b0;
      end else if (bus_take) begin
        sent_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (bus_req) begin
      pend_write_q <= bus_write;
      pend_addr_q  <= bus_addr;
      pend_wdata_q <= bus_wdata;
      pend_wstrb_q <= bus_wstrb;
    end
  end

  // ---------------------------------------------------------------- memory launch
  logic       mem_cs_q;
  logic       mem_we_q;
  logic [7:0] mem_addr_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_cs_q   <= 1'b0;
      mem_we_q   <= 1'b0;
      mem_addr_q <= '0;
    end else begin
      mem_cs_q   <= (|lane_take) | bus_take;
      mem_we_q   <= bus_take & pend_write_q;
      mem_addr_q <= bus_take ? pend_addr_q[8:1] : lane_addr;
    end
  end

  // strobes select the bytes of one half
  logic [63:0] mem_wmask;
  logic [63:0] mem_rdata;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      mem_wmask[8 * b +: 8] = {8{pend_wstrb_q[b % 4] & ((b < 4) ? ~pend_addr_q[0] : pend_addr_q[0])}};
    end
  end

  sram_1p #(
    .WORDS (256),
    .BITS  (64)
  ) u_mem (
    .clk   (clk),
    .cs    (mem_cs_q),
    .we    (mem_we_q),
    .addr  (mem_addr_q),
    .wdata ({pend_wdata_q, pend_wdata_q}),
    .wmask (mem_wmask),
    .rdata (mem_rdata)
  );

  // ---------------------------------------------------------------- read pipeline
  // take, launch, macro read, capture, broadcast: REF_LATENCY cycles
  logic [REF_LATENCY-1:0][LANES-1:0] lane_pipe_q;
  logic [REF_LATENCY-1:0]            bus_pipe_q;
  logic [63:0]                       capture_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_pipe_q <= '0;
      bus_pipe_q  <= '0;
    end else begin
      lane_pipe_q <= {lane_pipe_q[REF_LATENCY-2:0], lane_take};
      bus_pipe_q  <= {bus_pipe_q[REF_LATENCY-2:0], bus_take};
    end
  end

  always_ff @(posedge clk) begin
    capture_q <= mem_rdata;
    ref_rdata <= capture_q;
  end

  assign ref_rvalid = lane_pipe_q[REF_LATENCY-1];
  assign bus_done   = bus_pipe_q[REF_LATENCY-1];
  assign bus_rdata  = pend_addr_q[0] ? ref_rdata[63:32] : ref_rdata[31:0];

endmodule
