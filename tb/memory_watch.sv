// ============================================================================
// memory_watch.sv : checks on the pins of each SRAM macro
// ============================================================================

`timescale 1ns/1ps

package memory_watch_pkg;

  // set by the testbench once the resets have acted
  bit judging = 0;

  int errors = 0;
  int buffer_macros = 0;
  int reference_macros = 0;
  int reference_writes = 0;

endpackage

// The checks see only the macro pins, so they hold for the RTL and for
// every netlist alike. A macro is told apart by its instance path.
module memory_watch #(
  parameter int ADDR_BITS = 8
) (
  input logic                 clk,
  input logic                 men,
  input logic                 wen,
  input logic                 ren,
  input logic [ADDR_BITS-1:0] addr
);

  import memory_watch_pkg::*;

  localparam int OTHER     = 0;
  localparam int BUFFER    = 1;
  localparam int REFERENCE = 2;

  int    kind = OTHER;
  string path;

  function automatic bit path_has(string text);
    for (int i = 0; i + text.len() <= path.len(); i++) begin
      if (path.substr(i, i + text.len() - 1) == text) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void fail(string text);
    if (judging) begin
      errors++;
      if (errors <= 20) begin
        $display("ERROR memory %s (%0t): %s", path, $realtime, text);
      end
    end
  endfunction

  // ---------------------------------------------------------------- kind
  // Ping and pong are the 256-word macros of lane_ingest, the reference
  // memory the one of coadd_reference.
  initial begin
    path = $sformatf("%m");
    if (ADDR_BITS == 8 && path_has("u_ingest")) begin
      kind = BUFFER;
      buffer_macros++;
    end
    else if (ADDR_BITS == 8 && path_has("u_reference")) begin
      kind = REFERENCE;
      reference_macros++;
    end
  end

  // ---------------------------------------------------------------- checks
  // A write never reads, so it leaves the read data as the last read left
  // it (Microarchitecture, section 3). Stage B reads each buffer word once
  // in a pass, so a buffer never reads one word in two cycles in a row
  // (section 5.5), not even while a stall holds the step. Every register
  // write to REFERENCE writes the memory exactly once (Interface Description,
  // section 6.2), and nothing else writes it.
  logic                 read_q = 1'b0;
  logic [ADDR_BITS-1:0] read_addr_q = '0;

  always @(posedge clk) begin
    bit read;
    bit write;
    write = men === 1'b1 && wen === 1'b1;
    read  = men === 1'b1 && ren === 1'b1 && !write;
    if (write && ren !== 1'b0) begin
      fail("write with the read enable high, so the read data changes");
    end
    if (kind == BUFFER && read && read_q && addr === read_addr_q) begin
      fail($sformatf("buffer word %0d read in two cycles in a row", addr));
    end
    if (kind == REFERENCE && write) begin
      reference_writes++;
    end
    read_q      <= read;
    read_addr_q <= addr;
  end

endmodule
