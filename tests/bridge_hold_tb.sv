// ============================================================================
// bridge_hold_tb.sv : register writes against later write channel values
// ============================================================================

`timescale 1ns/1ps

module bridge_hold_tb;

  import coadd_pkg::ID_VALUE;

  `include "tb/coadd_ports.svh"

  // ---------------------------------------------------------------- addresses
  localparam logic [11:0] ADDR_ID               = 12'h000;
  localparam logic [11:0] ADDR_COADD_PIXELS     = 12'h014;
  localparam logic [11:0] ADDR_ZPD_NOMINAL      = 12'h018;
  localparam logic [11:0] ADDR_SPIKE_THRESHOLD  = 12'h01C;
  localparam logic [11:0] ADDR_REF_BANK         = 12'h020;
  localparam logic [11:0] ADDR_SPIKE_MIN_PIXELS = 12'h04C;
  localparam logic [11:0] ADDR_REFERENCE        = 12'h800;

  localparam logic [1:0] OKAY = 2'b00;

  localparam int RESET_ACLK_CYCLES = 10;
  localparam int AXI_TIMEOUT       = 300;

  // ---------------------------------------------------------------- clocks
  real clk_period  = 7.692;
  real aclk_period = 15.384;
  real aclk_phase  = 3.1;

  initial begin
    if ($value$plusargs("period_ns=%f", clk_period)) begin
    end
    if ($value$plusargs("aclk_ns=%f", aclk_period)) begin
    end
    if ($value$plusargs("phase_ns=%f", aclk_phase)) begin
    end
    clk  = 1'b0;
    aclk = 1'b0;
    fork
      forever begin
        #(clk_period / 2.0);
        clk = ~clk;
      end
      begin
        #(aclk_phase);
        forever begin
          #(aclk_period / 2.0);
          aclk = ~aclk;
        end
      end
    join_none
  end

  // ---------------------------------------------------------------- verdict
  int errors = 0;
  int checks = 0;

  function automatic void fail(string text);
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, text);
  endfunction

  // ---------------------------------------------------------------- write channel
  // Inputs change 1 ns after a rising aclk edge, outputs are read at the
  // falling edge before the next one.
  task automatic offer_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    axi_awaddr  = address;
    axi_awvalid = 1'b1;
    axi_wdata   = data;
    axi_wstrb   = strobe;
    axi_wvalid  = 1'b1;
  endtask

  // Once a channel is taken its other signals carry nothing, so the master
  // puts different ones there at once.
  task automatic scramble_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    axi_awaddr = address ^ 12'h00C;
    axi_wdata  = ~data;
    axi_wstrb  = ~strobe;
  endtask

  task automatic wait_write_taken(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    bit address_done;
    bit data_done;
    bit address_taken;
    bit data_taken;
    int cycles;
    address_done = 0;
    data_done    = 0;
    cycles       = 0;
    while (!(address_done && data_done) && cycles < AXI_TIMEOUT) begin
      @(negedge aclk);
      address_taken = axi_awvalid && axi_awready;
      data_taken    = axi_wvalid && axi_wready;
      @(posedge aclk);
      #1;
      if (address_taken) begin
        axi_awvalid  = 1'b0;
        address_done = 1;
      end
      if (data_taken) begin
        axi_wvalid = 1'b0;
        data_done  = 1;
      end
      cycles++;
    end
    if (cycles >= AXI_TIMEOUT) begin
      fail($sformatf("write to %03h not taken", address));
    end
    scramble_write(address, data, strobe);
  endtask

  task automatic wait_write_response(logic [11:0] address);
    int cycles;
    cycles = 0;
    do begin
      @(negedge aclk);
      cycles++;
    end while (!axi_bvalid && cycles < AXI_TIMEOUT);
    if (!axi_bvalid) begin
      fail($sformatf("write to %03h got no response", address));
    end else if (axi_bresp != OKAY) begin
      fail($sformatf("write to %03h answered %0d, not OKAY", address, axi_bresp));
    end
    @(posedge aclk);
    #1;
  endtask

  task automatic write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    offer_write(address, data, strobe);
    wait_write_taken(address, data, strobe);
    wait_write_response(address);
  endtask

  // The second write is offered as soon as the first is taken, so it waits
  // on the channel while the first crosses the bridge.
  task automatic write_pair(logic [11:0] first_address, logic [31:0] first_data, logic [3:0] first_strobe,
                            logic [11:0] second_address, logic [31:0] second_data, logic [3:0] second_strobe);
    offer_write(first_address, first_data, first_strobe);
    wait_write_taken(first_address, first_data, first_strobe);
    offer_write(second_address, second_data, second_strobe);
    wait_write_response(first_address);
    wait_write_taken(second_address, second_data, second_strobe);
    wait_write_response(second_address);
  endtask

  // ---------------------------------------------------------------- read channel
  task automatic read(logic [11:0] address, output logic [31:0] data);
    int cycles;
    axi_araddr  = address;
    axi_arvalid = 1'b1;
    cycles      = 0;
    do begin
      @(negedge aclk);
      cycles++;
    end while (!axi_arready && cycles < AXI_TIMEOUT);
    @(posedge aclk);
    #1;
    axi_arvalid = 1'b0;
    axi_araddr  = address ^ 12'h00C;
    do begin
      @(negedge aclk);
      cycles++;
    end while (!axi_rvalid && cycles < AXI_TIMEOUT);
    data = axi_rdata;
    if (!axi_rvalid) begin
      fail($sformatf("read of %03h got no response", address));
    end else if (axi_rresp != OKAY) begin
      fail($sformatf("read of %03h answered %0d, not OKAY", address, axi_rresp));
    end
    @(posedge aclk);
    #1;
  endtask

  task automatic check(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    read(address, value);
    checks++;
    if (value !== expected) begin
      fail($sformatf("%s: %03h reads %08h, expected %08h", what, address, value, expected));
    end
  endtask

  // ---------------------------------------------------------------- register values
  // Interface Description, section 6.2, with the bytes that the strobe
  // selects taken from the write
  function automatic logic [31:0] merge(logic [31:0] old, logic [31:0] data, logic [3:0] strobe);
    for (int b = 0; b < 4; b++) begin
      if (strobe[b]) begin
        old[8*b +: 8] = data[8*b +: 8];
      end
    end
    return old;
  endfunction

  function automatic logic [31:0] zpd_value(logic [31:0] old, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] value;
    value = merge(old, data, strobe) & 32'h3FC;
    if (value < 72) begin
      value = 72;
    end else if (value > 952) begin
      value = 952;
    end
    return value;
  endfunction

  function automatic logic [31:0] pixels_value(logic [31:0] old, logic [31:0] data, logic [3:0] strobe);
    if (!strobe[0]) begin
      return old;
    end
    if (data[4:0] == 0) begin
      return 1;
    end
    return (data[4:0] > 16) ? 16 : 32'(data[4:0]);
  endfunction

  function automatic logic [31:0] min_pixels_value(logic [31:0] old, logic [31:0] data, logic [3:0] strobe);
    if (!strobe[0]) begin
      return old;
    end
    return (data[3:0] == 0) ? 1 : 32'(data[3:0]);
  endfunction

  // ---------------------------------------------------------------- cases
  logic [31:0] threshold;
  logic [31:0] zpd;
  logic [31:0] pixels;
  logic [31:0] min_pixels;
  logic [31:0] bank;
  logic [31:0] reference;

  task automatic threshold_cases();
    threshold = 32'h5A3C;
    write(ADDR_SPIKE_THRESHOLD, threshold, 4'b1111);
    check(ADDR_SPIKE_THRESHOLD, threshold, "threshold, all bytes");
    write(ADDR_SPIKE_THRESHOLD, 32'h0000C3A5, 4'b0001);
    threshold = merge(threshold, 32'h0000C3A5, 4'b0001) & 32'hFFFF;
    check(ADDR_SPIKE_THRESHOLD, threshold, "threshold, byte 0");
    write(ADDR_SPIKE_THRESHOLD, 32'h00007E81, 4'b0010);
    threshold = merge(threshold, 32'h00007E81, 4'b0010) & 32'hFFFF;
    check(ADDR_SPIKE_THRESHOLD, threshold, "threshold, byte 1");
    write(ADDR_SPIKE_THRESHOLD, 32'h0000FFFF, 4'b0000);
    check(ADDR_SPIKE_THRESHOLD, threshold, "threshold, no byte");
  endtask

  task automatic zpd_cases();
    zpd = 32'd512;
    write(ADDR_ZPD_NOMINAL, zpd, 4'b1111);
    check(ADDR_ZPD_NOMINAL, zpd, "zpd, all bytes");
    write(ADDR_ZPD_NOMINAL, 32'h00000164, 4'b0001);
    zpd = zpd_value(zpd, 32'h00000164, 4'b0001);
    check(ADDR_ZPD_NOMINAL, zpd, "zpd, byte 0");
    write(ADDR_ZPD_NOMINAL, 32'h000001C8, 4'b0010);
    zpd = zpd_value(zpd, 32'h000001C8, 4'b0010);
    check(ADDR_ZPD_NOMINAL, zpd, "zpd, byte 1");
  endtask

  task automatic byte_zero_cases();
    pixels = 32'd5;
    write(ADDR_COADD_PIXELS, pixels, 4'b1111);
    check(ADDR_COADD_PIXELS, pixels, "pixels, all bytes");
    write(ADDR_COADD_PIXELS, 32'd12, 4'b1110);
    pixels = pixels_value(pixels, 32'd12, 4'b1110);
    check(ADDR_COADD_PIXELS, pixels, "pixels, byte 0 off");
    write(ADDR_COADD_PIXELS, 32'd9, 4'b0001);
    pixels = pixels_value(pixels, 32'd9, 4'b0001);
    check(ADDR_COADD_PIXELS, pixels, "pixels, byte 0");

    min_pixels = 32'd1;
    write(ADDR_SPIKE_MIN_PIXELS, 32'd6, 4'b0001);
    min_pixels = min_pixels_value(min_pixels, 32'd6, 4'b0001);
    check(ADDR_SPIKE_MIN_PIXELS, min_pixels, "min pixels, byte 0");
    write(ADDR_SPIKE_MIN_PIXELS, 32'd3, 4'b0000);
    min_pixels = min_pixels_value(min_pixels, 32'd3, 4'b0000);
    check(ADDR_SPIKE_MIN_PIXELS, min_pixels, "min pixels, no byte");

    bank = 32'd0;
    write(ADDR_REF_BANK, 32'd2, 4'b1110);
    check(ADDR_REF_BANK, bank, "bank, byte 0 off");
    write(ADDR_REF_BANK, 32'd3, 4'b0001);
    bank = 32'd3;
    check(ADDR_REF_BANK, bank, "bank, byte 0");
  endtask

  task automatic reference_cases();
    reference = 32'h11223344;
    write(ADDR_REFERENCE + 12'h008, reference, 4'b1111);
    check(ADDR_REFERENCE + 12'h008, reference, "reference, all bytes");
    write(ADDR_REFERENCE + 12'h008, 32'hA5C3E187, 4'b0101);
    reference = merge(reference, 32'hA5C3E187, 4'b0101);
    check(ADDR_REFERENCE + 12'h008, reference, "reference, bytes 0 and 2");
    write(ADDR_REFERENCE + 12'h008, 32'h5A3C1E78, 4'b1010);
    reference = merge(reference, 32'h5A3C1E78, 4'b1010);
    check(ADDR_REFERENCE + 12'h008, reference, "reference, bytes 1 and 3");
  endtask

  task automatic pair_cases();
    write_pair(ADDR_SPIKE_THRESHOLD, 32'h0000D24B, 4'b0001, ADDR_COADD_PIXELS, 32'd14, 4'b1111);
    threshold = merge(threshold, 32'h0000D24B, 4'b0001) & 32'hFFFF;
    pixels = pixels_value(pixels, 32'd14, 4'b1111);
    check(ADDR_SPIKE_THRESHOLD, threshold, "threshold, byte 0, next write waiting");
    check(ADDR_COADD_PIXELS, pixels, "pixels after the waiting write");

    write_pair(ADDR_COADD_PIXELS, 32'd3, 4'b0000, ADDR_SPIKE_THRESHOLD, 32'h00006996, 4'b0010);
    threshold = merge(threshold, 32'h00006996, 4'b0010) & 32'hFFFF;
    check(ADDR_COADD_PIXELS, pixels, "pixels, no byte, next write waiting");
    check(ADDR_SPIKE_THRESHOLD, threshold, "threshold after the waiting write");

    reference = 32'h01234567;
    write(ADDR_REFERENCE + 12'h00C, reference, 4'b1111);
    write_pair(ADDR_REFERENCE + 12'h00C, 32'h0F1E2D3C, 4'b0110, ADDR_REF_BANK, 32'd1, 4'b1111);
    reference = merge(reference, 32'h0F1E2D3C, 4'b0110);
    bank = 32'd1;
    check(ADDR_REFERENCE + 12'h00C, reference, "reference, bytes 1 and 2, next write waiting");
    check(ADDR_REF_BANK, bank, "bank after the waiting write");
  endtask

  // ---------------------------------------------------------------- sequence
  logic [31:0] value;

  initial begin
    test_mode   = 1'b0;
    scan_en     = 1'b0;
    scan_in     = '0;
    rst_n       = 1'b1;
    aresetn     = 1'b1;
    in_valid    = 1'b0;
    in_start    = 1'b0;
    in_dir      = 1'b0;
    in_tag      = '0;
    in_data     = '0;
    out_ready   = 1'b1;
    axi_awaddr  = '0;
    axi_awvalid = 1'b0;
    axi_wdata   = '0;
    axi_wstrb   = '0;
    axi_wvalid  = 1'b0;
    axi_bready  = 1'b1;
    axi_araddr  = '0;
    axi_arvalid = 1'b0;
    axi_rready  = 1'b1;

    // both resets, the core released first
    #1;
    rst_n   = 1'b0;
    aresetn = 1'b0;
    repeat (RESET_ACLK_CYCLES) @(posedge aclk);
    #1;
    rst_n = 1'b1;
    repeat (4) @(posedge aclk);
    #1;
    aresetn = 1'b1;

    read(ADDR_ID, value);
    if (value !== ID_VALUE) begin
      fail($sformatf("ID reads %08h, expected %08h", value, ID_VALUE));
    end

    threshold_cases();
    zpd_cases();
    byte_zero_cases();
    reference_cases();
    pair_cases();

    $display("NOTE %0d read-backs, clk %0.3f ns, aclk %0.3f ns, aclk phase %0.3f ns",
             checks, clk_period, aclk_period, aclk_phase);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $error("%0d register values wrong", errors);
    end
    $finish;
  end

  // ---------------------------------------------------------------- watchdog
  initial begin
    #50us;
    $display("BENCH FAIL watchdog");
    $error("watchdog: no verdict after 50 us");
    $finish;
  end

endmodule
