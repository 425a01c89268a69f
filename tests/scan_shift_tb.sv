// ============================================================================
// scan_shift_tb.sv : pattern shift through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS       = 16;
  localparam real SHIFT_PERIOD = 40.0;
  localparam int  CHECK_BITS   = 128;
  localparam int  LENGTH_LIMIT = 100000;

  // ---------------------------------------------------------------- ports
  logic         clk;
  logic         rst_n;
  logic         aclk;
  logic         aresetn;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         in_valid;
  logic         in_start;
  logic         in_dir;
  logic [15:0]  in_tag;
  logic [63:0]  in_data;
  logic         out_valid;
  logic         out_ready;
  logic [127:0] out_data;
  logic [1:0]   out_lane;
  logic         out_header;
  logic         out_last;
  logic [11:0]  axi_awaddr;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [11:0]  axi_araddr;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rvalid;
  logic         axi_rready;

  coadd u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .aclk        (aclk),
    .aresetn     (aresetn),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .in_valid    (in_valid),
    .in_start    (in_start),
    .in_dir      (in_dir),
    .in_tag      (in_tag),
    .in_data     (in_data),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_data),
    .out_lane    (out_lane),
    .out_header  (out_header),
    .out_last    (out_last),
    .axi_awaddr  (axi_awaddr),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_araddr  (axi_araddr),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready)
  );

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
