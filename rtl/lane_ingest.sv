// ============================================================================
// lane_ingest.sv : lane buffer and window memories
// ============================================================================

module lane_ingest (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // beat from the lane input register
  input  logic [7:0]  beat_index,
  input  logic [63:0] beat_data,

  // write commands from lane control
  input  logic        buf_we,
  input  logic        buf_wsel,
  input  logic        win_we,
  input  logic [5:0]  win_waddr,

  // correlator window read
  input  logic        win_re,
  input  logic [5:0]  win_addr,
  output logic [63:0] win_rdata,

  // stage B buffer read
  input  logic        buf_re,
  input  logic        buf_sel,
  input  logic [7:0]  buf_addr,
  output logic [63:0] buf_rdata
);

  // ---------------------------------------------------------------- clock gate
  // The write data launches straight into the three memories' inputs, so
  // this gate's branch of the tree must also be balanced at the fast corner
  // to keep their hold.
  logic gclk_write;

  clock_gate u_gate_write (
    .clk         (clk),
    .enable      (buf_we),
    .test_enable (scan_en),
    .gclk        (gclk_write)
  );

  // ---------------------------------------------------------------- write launch registers
  logic        ping_we_q;
  logic        pong_we_q;
  logic        win_we_q;
  logic [7:0]  buf_waddr_q;
  logic [5:0]  win_waddr_q;
  logic [63:0] wdata_q;
  logic        rd_sel_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ping_we_q   <= 1'b0;
      pong_we_q   <= 1'b0;
      win_we_q    <= 1'b0;
      buf_waddr_q <= '0;
      win_waddr_q <= '0;
    end else begin
      ping_we_q   <= buf_we & ~buf_wsel;
      pong_we_q   <= buf_we & buf_wsel;
      win_we_q    <= win_we;
      buf_waddr_q <= beat_index;
      win_waddr_q <= win_waddr;
    end
  end

  // write data has no reset, used only with a write enable
  always_ff @(posedge gclk_write) begin
    wdata_q <= beat_data;
  end

  // buffer read select follows the read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_sel_q <= 1'b0;
    end else if (buf_re) begin
      rd_sel_q <= buf_sel;
    end
  end

  // ---------------------------------------------------------------- port multiplexers
  // A buffer is written only while ingest owns it and read only while stage
  // B owns it, and the window is written only while registration is idle, so
  // the write never meets a read. The write takes the port all the same.
  logic        ping_cs;
  logic        pong_cs;
  logic        win_cs;
  logic [7:0]  ping_addr;
  logic [7:0]  pong_addr;
  logic [5:0]  win_port_addr;
  logic [63:0] ping_rdata;
  logic [63:0] pong_rdata;

  assign ping_cs       = ping_we_q | (buf_re & ~buf_sel);
  assign pong_cs       = pong_we_q | (buf_re & buf_sel);
  assign win_cs        = win_we_q | win_re;
  assign ping_addr     = ping_we_q ? buf_waddr_q : buf_addr;
  assign pong_addr     = pong_we_q ? buf_waddr_q : buf_addr;
  assign win_port_addr = win_we_q ? win_waddr_q : win_addr;

  // ---------------------------------------------------------------- memories
  sram_1p #(
    .WORDS (256),
    .BITS  (64)
  ) u_ping (
    .clk   (clk),
    .cs    (ping_cs),
    .we    (ping_we_q),
    .addr  (ping_addr),
    .wdata (wdata_q),
    .wmask ({64{1'b1}}),
    .rdata (ping_rdata)
  );

  sram_1p #(
    .WORDS (256),
    .BITS  (64)
  ) u_pong (
    .clk   (clk),
    .cs    (pong_cs),
    .we    (pong_we_q),
    .addr  (pong_addr),
    .wdata (wdata_q),
    .wmask ({64{1'b1}}),
    .rdata (pong_rdata)
  );

  sram_1p #(
    .WORDS (64),
    .BITS  (64)
  ) u_window (
    .clk   (clk),
    .cs    (win_cs),
    .we    (win_we_q),
    .addr  (win_port_addr),
    .wdata (wdata_q),
    .wmask ({64{1'b1}}),
    .rdata (win_rdata)
  );

  assign buf_rdata = rd_sel_q ? pong_rdata : ping_rdata;

endmodule
