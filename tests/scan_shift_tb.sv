// ============================================================================
// scan_shift_tb.sv : pattern shift through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS       = 16;
  localparam real SHIFT_PERIOD = 40.0;
  localparam int  CHECK_BITS   = 128;
  localparam int  LENGTH_LIMIT = 100000;

  `include "tb/coadd_ports.svh"

  // ---------------------------------------------------------------- chain list
  // Two line formats are read:
  //   chain INDEX CLOCK LENGTH flops first NAME last NAME
  //   INDEX CLOCK SCAN_IN_PORT SCAN_OUT_PORT LENGTH
  int    chain_length [CHAINS];
  string chain_clock  [CHAINS];
  int    list_errors;

  task automatic read_chains(input string path);
    int    file;
    int    fields;
    int    index;
    int    length;
    string line;
    string clock;
    string in_port;
    string out_port;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("scan: cannot open chain list %s", path);
      list_errors++;
      return;
    end
    while ($fgets(line, file) != 0) begin
      if (line.len() == 0 || line.substr(0, 0) == "#" || line == "\n") begin
        continue;
      end
      fields = $sscanf(line, "chain %d %s %d", index, clock, length);
      if (fields != 3) begin
        fields = $sscanf(line, "%d %s %s %s %d", index, clock, in_port, out_port, length);
        if (fields != 5) begin
          $display("scan: unreadable line in %s: %s", path, line);
          list_errors++;
          continue;
        end
        if (in_port != $sformatf("scan_in[%0d]", index) ||
            out_port != $sformatf("scan_out[%0d]", index)) begin
          $display("scan: chain %0d has ports %s and %s", index, in_port, out_port);
          list_errors++;
        end
      end
      if (index < 0 || index >= CHAINS) begin
        $display("scan: chain index %0d out of range", index);
        list_errors++;
        continue;
      end
      if (chain_length[index] != 0) begin
        $display("scan: chain %0d listed twice", index);
        list_errors++;
      end
      if (length < 1 || length > LENGTH_LIMIT) begin
        $display("scan: chain %0d has length %0d", index, length);
        list_errors++;
        continue;
      end
      chain_length[index] = length;
      chain_clock[index]  = clock;
    end
    $fclose(file);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_length[chain] == 0) begin
        $display("scan: chain %0d missing from %s", chain, path);
        list_errors++;
      end
    end
  endtask

  // ---------------------------------------------------------------- pattern
  // One 32-bit Galois LFSR per chain, seeded apart.
  logic [31:0] lfsr [CHAINS];

  function automatic logic [31:0] lfsr_next(input logic [31:0] state);
    return state[0] ? ((state >> 1) ^ 32'hA300_0001) : (state >> 1);
  endfunction

  // ---------------------------------------------------------------- clocks
  // Both clocks pulse together at the shift rate, since no chain crosses a
  // domain.
  task automatic shift_pulse();
    #(SHIFT_PERIOD / 2.0);
    clk  = 1'b1;
    aclk = 1'b1;
    #(SHIFT_PERIOD / 2.0);
    clk  = 1'b0;
    aclk = 1'b0;
  endtask

  // ---------------------------------------------------------------- shift and compare
  string chain_path;
  int    seed;
  int    longest;
  int    edges;
  int    sent [CHAINS][$];
  int    compared [CHAINS];
  int    mismatches [CHAINS];
  int    first_mismatch [CHAINS];
  int    failures;

  initial begin
    clk         = 1'b0;
    aclk        = 1'b0;
    test_mode   = 1'b1;
    scan_en     = 1'b1;
    rst_n       = 1'b1;
    aresetn     = 1'b1;
    scan_in     = '0;
    in_valid    = 1'b0;
    in_start    = 1'b0;
    in_dir      = 1'b0;
    in_tag      = '0;
    in_data     = '0;
    out_ready   = 1'b0;
    axi_awaddr  = '0;
    axi_awvalid = 1'b0;
    axi_wdata   = '0;
    axi_wstrb   = '0;
    axi_wvalid  = 1'b0;
    axi_bready  = 1'b0;
    axi_araddr  = '0;
    axi_arvalid = 1'b0;
    axi_rready  = 1'b0;
    list_errors = 0;
    failures    = 0;

    if (!$value$plusargs("chains=%s", chain_path)) begin
      $fatal(1, "scan: FAIL, no chain list given (+chains=FILE)");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_length[chain]   = 0;
      chain_clock[chain]    = "";
      compared[chain]       = 0;
      mismatches[chain]     = 0;
      first_mismatch[chain] = -1;
      lfsr[chain]           = 32'h1234_5678 ^ (seed * 32'h0101_0101) ^ (chain * 32'h9E37_79B9);
      if (lfsr[chain] == 0) begin
        lfsr[chain] = 32'h1;
      end
    end
    read_chains(chain_path);
    if (list_errors != 0) begin
      $fatal(1, "scan: FAIL, %0d faults in the chain list", list_errors);
    end

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_length[chain] > longest) begin
        longest = chain_length[chain];
      end
    end

    // After n edges the bit sent before edge n - length is at scan_out.
    edges = 0;
    while (edges < longest + CHECK_BITS) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = lfsr[chain][0];
        sent[chain].push_back(lfsr[chain][0]);
        lfsr[chain] = lfsr_next(lfsr[chain]);
      end
      shift_pulse();
      edges++;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edges >= chain_length[chain] && compared[chain] < CHECK_BITS) begin
          compared[chain]++;
          if (scan_out[chain] !== 1'(sent[chain][edges - chain_length[chain]])) begin
            if (mismatches[chain] == 0) begin
              first_mismatch[chain] = edges;
            end
            mismatches[chain]++;
          end
        end
      end
    end

    // verdict
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0) begin
        $display("scan: chain %0d (%s, %0d flops) pass, %0d bits", chain, chain_clock[chain],
                 chain_length[chain], compared[chain]);
      end else begin
        $display("scan: chain %0d (%s, %0d flops) FAIL, %0d of %0d bits wrong from edge %0d",
                 chain, chain_clock[chain], chain_length[chain], mismatches[chain],
                 compared[chain], first_mismatch[chain]);
        failures++;
      end
    end
    if (failures == 0) begin
      $display("scan: PASS, %0d chains shifted %0d edges", CHAINS, edges);
      $finish;
    end else begin
      $fatal(1, "scan: FAIL, %0d of %0d chains broken", failures, CHAINS);
    end
  end

endmodule
