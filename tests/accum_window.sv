// ============================================================================
// accum_window.sv : two-cycle window of the accumulator read data
// ============================================================================

`timescale 1ns/1ps

// The layout times the read from each accumulator SRAM to its capture
// registers as two cycles. The capture registers must therefore load only
// data that has stood on the SRAM outputs for the whole cycle before: no
// read at the edge before a take, and the data unchanged across it.
module accum_window (
  input logic        clk,
  input logic        rst_n,
  input logic        read,
  input logic        take,
  input logic [63:0] rdata
);

  import memory_watch_pkg::*;

  string       path;
  logic        read_q  = 1'b0;
  logic        seen_q  = 1'b0;
  logic [63:0] rdata_q = '0;
  int          takes   = 0;

  initial begin
    path = $sformatf("%m");
  end

  function automatic void fail(string text);
    if (judging) begin
      errors++;
      if (errors <= 20) begin
        $display("ERROR accumulator window %s (%0t): %s", path, $realtime, text);
      end
    end
  endfunction

  // ---------------------------------------------------------------- checks
  // The values are those just before the edge: read_q tells whether the
  // edge before this one read the SRAM, rdata_q what the outputs held then.
  always @(posedge clk) begin
    if (rst_n && take) begin
      takes++;
      if (read_q) begin
        fail("capture registers load at the edge after a read");
      end
      else if (!seen_q) begin
        fail("capture registers load before any read");
      end
      else if (rdata !== rdata_q) begin
        fail("read data changed in the cycle before the capture");
      end
    end
    read_q  <= rst_n & read;
    seen_q  <= rst_n & (seen_q | read);
    rdata_q <= rdata;
  end

  final begin
    if (judging) begin
      $display("accumulator window %s: %0d takes checked", path, takes);
    end
  end

endmodule
