// ============================================================================
// axi_master.sv : AXI4-Lite master for the testbench
// ============================================================================

module axi_master (
  input  logic        aclk,
  input  logic        aresetn,
  output logic [11:0] awaddr,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [11:0] araddr,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);

  // ---------------------------------------------------------------- outcomes
  // A response code 0 to 3, or one of these.
  localparam int CUT       = -1;
  localparam int NO_ANSWER = -2;

  localparam int TIMEOUT_CYCLES = 3000;

  // ---------------------------------------------------------------- settings
  int  response_delay_max = 0;
  int  seed = 1;
  bit  busy = 0;
  int  accesses = 0;
  real settle_ns = 0.2;

  initial begin
    awaddr = '0;
    awvalid = 0;
    wdata = '0;
    wstrb = '0;
    wvalid = 0;
    bready = 0;
    araddr = '0;
    arvalid = 0;
    rready = 0;
  end

  function automatic int pick_delay();
    seed = seed * 1103515245 + 12345;
    if (response_delay_max == 0) begin
      return 0;
    end
    return ((seed >>> 16) & 32'h7FFF) % (response_delay_max + 1);
  endfunction

  task automatic drop_all();
    awvalid = 0;
    wvalid = 0;
    arvalid = 0;
    bready = 0;
    rready = 0;
  endtask

  // ---------------------------------------------------------------- write
  // Offers address and data, either of them later by its delay in cycles, then takes the response.
  task automatic write(input logic [11:0] address, input logic [31:0] value, input logic [3:0] strobe,
                       output int outcome, input int data_delay = 0, input int address_delay = 0);
    bit address_done;
    bit data_done;
    int waited;
    int response_delay;
    while (busy) begin
      @(negedge aclk);
    end
    busy = 1;
    accesses++;
    outcome = NO_ANSWER;
    address_done = 0;
    data_done = 0;
    waited = 0;
    response_delay = pick_delay();
    @(negedge aclk);
    if (!aresetn) begin
      outcome = CUT;
      busy = 0;
      return;
    end
    awaddr = address;
    awvalid = (address_delay == 0);
    wdata = value;
    wstrb = strobe;
    wvalid = (data_delay == 0);

    forever begin
      #(settle_ns);
      if (!aresetn) begin
        drop_all();
        outcome = CUT;
        break;
      end
      if (awvalid && awready) begin
        address_done = 1;
      end
      if (wvalid && wready) begin
        data_done = 1;
      end
      if (bready && bvalid) begin
        outcome = int'(bresp);
        @(negedge aclk);
        bready = 0;
        break;
      end
      @(negedge aclk);
      waited++;
      if (address_done) begin
        awvalid = 0;
      end
      if (data_done) begin
        wvalid = 0;
      end
      if (!data_done && waited >= data_delay) begin
        wvalid = 1;
      end
      if (!address_done && waited >= address_delay) begin
        awvalid = 1;
      end
      if (address_done && data_done && waited >= response_delay) begin
        bready = 1;
      end
      if (waited > TIMEOUT_CYCLES) begin
        drop_all();
        outcome = NO_ANSWER;
        break;
      end
    end
    busy = 0;
  endtask

  // ---------------------------------------------------------------- read
  task automatic read(input logic [11:0] address, output logic [31:0] value, output int outcome);
    bit address_done;
    int waited;
    int response_delay;
    while (busy) begin
      @(negedge aclk);
    end
    busy = 1;
    accesses++;
    outcome = NO_ANSWER;
    value = 'x;
    address_done = 0;
    waited = 0;
    response_delay = pick_delay();
    @(negedge aclk);
    if (!aresetn) begin
      outcome = CUT;
      busy = 0;
      return;
    end
    araddr = address;
    arvalid = 1;

    forever begin
      #(settle_ns);
      if (!aresetn) begin
        drop_all();
        outcome = CUT;
        break;
      end
      if (arvalid && arready) begin
        address_done = 1;
      end
      if (rready && rvalid) begin
        outcome = int'(rresp);
        value = rdata;
        @(negedge aclk);
        rready = 0;
        break;
      end
      @(negedge aclk);
      waited++;
      if (address_done) begin
        arvalid = 0;
      end
      if (address_done && waited >= response_delay) begin
        rready = 1;
      end
      if (waited > TIMEOUT_CYCLES) begin
        drop_all();
        outcome = NO_ANSWER;
        break;
      end
    end
    busy = 0;
  endtask

  // ---------------------------------------------------------------- write and read offered together
  task automatic write_and_read(input logic [11:0] write_address, input logic [31:0] value,
                                input logic [11:0] read_address, output int write_outcome,
                                output logic [31:0] read_value, output int read_outcome);
    bit address_done;
    bit data_done;
    bit read_address_done;
    bit write_finished;
    bit read_finished;
    int waited;
    while (busy) begin
      @(negedge aclk);
    end
    busy = 1;
    accesses += 2;
    write_outcome = NO_ANSWER;
    read_outcome = NO_ANSWER;
    read_value = 'x;
    address_done = 0;
    data_done = 0;
    read_address_done = 0;
    write_finished = 0;
    read_finished = 0;
    waited = 0;
    @(negedge aclk);
    awaddr = write_address;
    awvalid = 1;
    wdata = value;
    wstrb = 4'hF;
    wvalid = 1;
    araddr = read_address;
    arvalid = 1;
    bready = 1;
    rready = 1;
    while (!(write_finished && read_finished)) begin
      #(settle_ns);
      if (!aresetn) begin
        drop_all();
        break;
      end
      if (awvalid && awready) begin
        address_done = 1;
      end
      if (wvalid && wready) begin
        data_done = 1;
      end
      if (arvalid && arready) begin
        read_address_done = 1;
      end
      if (bvalid && bready) begin
        write_outcome = int'(bresp);
        write_finished = 1;
      end
      if (rvalid && rready) begin
        read_outcome = int'(rresp);
        read_value = rdata;
        read_finished = 1;
      end
      @(negedge aclk);
      waited++;
      if (address_done) begin
        awvalid = 0;
      end
      if (data_done) begin
        wvalid = 0;
      end
      if (read_address_done) begin
        arvalid = 0;
      end
      if (write_finished) begin
        bready = 0;
      end
      if (read_finished) begin
        rready = 0;
      end
      if (waited > TIMEOUT_CYCLES) begin
        drop_all();
        break;
      end
    end
    busy = 0;
  endtask

endmodule
