// ============================================================================
// xstate_tb.sv : four-state reset test of the control outputs
// ============================================================================

`timescale 1ns/1ps

module xstate_tb;

  import coadd_pkg::ID_VALUE;

  localparam real CLK_PERIOD  = 7.692;
  localparam real ACLK_PERIOD = 15.384;
  localparam real ACLK_OFFSET = 3.1;

  // minimum reset length
  localparam int RESET_ACLK_CYCLES = 8;
  localparam int IDLE_CLK_CYCLES   = 300;
  localparam int AXI_TIMEOUT       = 200;

  `include "tb/coadd_ports.svh"

  // ---------------------------------------------------------------- clocks
  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_PERIOD / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    aclk = 1'b0;
    #(ACLK_OFFSET);
    forever begin
      #(ACLK_PERIOD / 2.0);
      aclk = ~aclk;
    end
  end

  // ---------------------------------------------------------------- control outputs
  localparam int CONTROLS = 12;

  logic [CONTROLS-1:0] unknown;
  string               control_name [CONTROLS];
  int                  unknown_count [CONTROLS];
  bit                  checking;
  int                  samples;

  initial begin
    control_name[0]  = "out_valid";
    control_name[1]  = "out_header";
    control_name[2]  = "out_last";
    control_name[3]  = "out_lane";
    control_name[4]  = "axi_awready";
    control_name[5]  = "axi_wready";
    control_name[6]  = "axi_bvalid";
    control_name[7]  = "axi_bresp";
    control_name[8]  = "axi_arready";
    control_name[9]  = "axi_rvalid";
    control_name[10] = "axi_rresp";
    control_name[11] = "scan_out";
  end

  assign unknown[0]  = $isunknown(out_valid);
  assign unknown[1]  = $isunknown(out_header);
  assign unknown[2]  = $isunknown(out_last);
  assign unknown[3]  = $isunknown(out_lane);
  assign unknown[4]  = $isunknown(axi_awready);
  assign unknown[5]  = $isunknown(axi_wready);
  assign unknown[6]  = $isunknown(axi_bvalid);
  assign unknown[7]  = $isunknown(axi_bresp);
  assign unknown[8]  = $isunknown(axi_arready);
  assign unknown[9]  = $isunknown(axi_rvalid);
  assign unknown[10] = $isunknown(axi_rresp);
  // On a netlist each scan output is driven by the last flop of its chain,
  // which may hold data without a reset, so only the RTL's tied scan
  // outputs are judged.
  bit netlist;

  initial begin
    netlist = $test$plusargs("netlist");
  end

  assign unknown[11] = netlist ? 1'b0 : $isunknown(scan_out);

  // Outputs are sampled half a period after each edge of either clock.
  task automatic sample_controls();
    if (checking) begin
      samples++;
      for (int index = 0; index < CONTROLS; index++) begin
        if (unknown[index]) begin
          if (unknown_count[index] == 0) begin
            $display("xstate: %s unknown at %0.3f ns", control_name[index], $realtime);
          end
          unknown_count[index]++;
        end
      end
    end
  endtask

  always @(negedge clk) begin
    sample_controls();
  end

  always @(negedge aclk) begin
    sample_controls();
  end

  // ---------------------------------------------------------------- register access
  // Inputs change just after a rising edge and outputs are read at the
  // falling edge before the next one, so the tasks serve the RTL and a
  // netlist alike.
  int axi_errors;

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    int cycles;
    bit address_done;
    bit data_done;
    bit address_taken;
    bit data_taken;
    @(posedge aclk);
    #1;
    axi_awaddr    = address;
    axi_awvalid   = 1'b1;
    axi_wdata     = data;
    axi_wstrb     = 4'hF;
    axi_wvalid    = 1'b1;
    address_done  = 0;
    data_done     = 0;
    cycles        = 0;
    while (!(address_done && data_done) && cycles < AXI_TIMEOUT) begin
      @(negedge aclk);
      address_taken = axi_awvalid && axi_awready === 1'b1;
      data_taken    = axi_wvalid && axi_wready === 1'b1;
      @(posedge aclk);
      #1;
      if (address_taken) begin
        axi_awvalid  = 1'b0;
        axi_awaddr   = 'x;
        address_done = 1;
      end
      if (data_taken) begin
        axi_wvalid = 1'b0;
        axi_wdata  = 'x;
        axi_wstrb  = 'x;
        data_done  = 1;
      end
      cycles++;
    end
    do begin
      @(negedge aclk);
      cycles++;
    end while (axi_bvalid !== 1'b1 && cycles < AXI_TIMEOUT);
    if (cycles >= AXI_TIMEOUT) begin
      $display("xstate: write to 0x%03h got no response", address);
      axi_errors++;
    end
    @(posedge aclk);
    #1;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    int cycles;
    @(posedge aclk);
    #1;
    axi_araddr  = address;
    axi_arvalid = 1'b1;
    cycles      = 0;
    do begin
      @(negedge aclk);
      cycles++;
    end while (axi_arready !== 1'b1 && cycles < AXI_TIMEOUT);
    @(posedge aclk);
    #1;
    axi_arvalid = 1'b0;
    axi_araddr  = 'x;
    do begin
      @(negedge aclk);
      cycles++;
    end while (axi_rvalid !== 1'b1 && cycles < AXI_TIMEOUT);
    data = axi_rdata;
    if (cycles >= AXI_TIMEOUT) begin
      $display("xstate: read of 0x%03h got no response", address);
      axi_errors++;
    end
    @(posedge aclk);
    #1;
  endtask

  // ---------------------------------------------------------------- sequence
  logic [31:0] read_data;
  int          failures;

  initial begin
    // Functional mode. Every other input is unknown until reset has acted.
    test_mode   = 1'b0;
    scan_en     = 1'b0;
    scan_in     = 'x;
    rst_n       = 1'bx;
    aresetn     = 1'bx;
    in_valid    = 1'bx;
    in_start    = 1'bx;
    in_dir      = 1'bx;
    in_tag      = 'x;
    in_data     = 'x;
    out_ready   = 1'bx;
    axi_awaddr  = 'x;
    axi_awvalid = 1'bx;
    axi_wdata   = 'x;
    axi_wstrb   = 'x;
    axi_wvalid  = 1'bx;
    axi_bready  = 1'bx;
    axi_araddr  = 'x;
    axi_arvalid = 1'bx;
    axi_rready  = 1'bx;
    checking    = 0;
    samples     = 0;
    axi_errors  = 0;
    foreach (unknown_count[index]) begin
      unknown_count[index] = 0;
    end

    // both resets, asserted together between edges
    repeat (3) @(posedge clk);
    #(CLK_PERIOD / 3.0);
    rst_n   = 1'b0;
    aresetn = 1'b0;
    repeat (2) @(posedge aclk);
    checking = 1;

    // The handshake inputs settle before the release. Data and sideband
    // inputs stay unknown, since they are only read with a valid.
    repeat (RESET_ACLK_CYCLES - 3) @(posedge aclk);
    #(ACLK_PERIOD / 4.0);
    in_valid    = 1'b0;
    out_ready   = 1'b1;
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready  = 1'b1;
    axi_rready  = 1'b1;
    @(posedge aclk);
    #(ACLK_PERIOD / 3.0);
    rst_n   = 1'b1;
    aresetn = 1'b1;

    // idle after release
    repeat (IDLE_CLK_CYCLES) @(posedge clk);

    // One access of each kind shows the control outputs working.
    axi_read(12'h000, read_data);
    if (read_data !== ID_VALUE) begin
      $display("xstate: ID read 0x%08h, expected 0x%08h", read_data, ID_VALUE);
      axi_errors++;
    end
    axi_write(12'h014, 32'd4);
    axi_read(12'h014, read_data);
    if (read_data !== 32'd4) begin
      $display("xstate: COADD_PIXELS read 0x%08h, expected 4", read_data);
      axi_errors++;
    end
    repeat (20) @(posedge clk);

    // verdict
    failures = axi_errors;
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_count[index] != 0) begin
        $display("xstate: %s unknown in %0d of %0d samples", control_name[index],
                 unknown_count[index], samples);
        failures++;
      end
    end
    if (netlist) begin
      $display("xstate: scan_out not judged on a netlist");
    end
    if (failures == 0) begin
      $display("xstate: PASS, %0d control outputs known in all %0d samples after reset",
               netlist ? CONTROLS - 1 : CONTROLS, samples);
      $finish;
    end else begin
      $display("xstate: FAIL, %0d faults", failures);
      $fatal(1, "xstate: control outputs unknown after reset");
    end
  end

  // ---------------------------------------------------------------- watchdog
  initial begin
    #200us;
    $fatal(1, "xstate: FAIL, watchdog expired");
  end

endmodule
