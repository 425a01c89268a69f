// ============================================================================
// coadd_axi.sv : AXI4-Lite slave and clock-domain bridge
// ============================================================================

module coadd_axi
  import coadd_pkg::ID_VALUE;
#(
  parameter int LANES = 3
) (
  // AXI side
  input  logic        aclk,
  input  logic        rst_axi_n,
  // byte offset within a register is ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready,

  // core side
  input  logic        clk,
  input  logic        rst_core_n,
  input  logic        scan_en,
  output logic        reg_req,
  output logic        reg_write,
  output logic [11:2] reg_addr,
  output logic [31:0] reg_wdata,
  output logic [3:0]  reg_wstrb,
  input  logic        reg_done,
  input  logic [31:0] reg_rdata
);

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // ---------------------------------------------------------------- handshake between the sides
  logic        req_axi_q;
  logic        ack_core_q;
  logic [31:0] read_hold_q;

  // ================================================================ aclk side

  // ---------------------------------------------------------------- synchronizers
  logic ack_sync;
  logic core_reset;

  sync_2ff #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk   (aclk),
    .rst_n (rst_axi_n),
    .d     (ack_core_q),
    .q     (ack_sync)
  );

  sync_2ff #(
    .WIDTH (1)
  ) u_core_reset_sync (
    .clk   (aclk),
    .rst_n (rst_axi_n),
    .d     (~rst_core_n),
    .q     (core_reset)
  );

  // ---------------------------------------------------------------- start-up
  // The acknowledge synchronizer restarts from 0, so it is trusted only
  // after two edges; the first request waits for it to read low.
  logic [1:0] axi_settle_q;
  logic       axi_ready_q;
  logic       bridge_idle;

  always_ff @(posedge aclk or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      axi_settle_q <= '0;
      axi_ready_q  <= 1'b0;
    end else begin
      axi_settle_q <= {axi_settle_q[0], 1'b1};
      if (axi_settle_q[1] & ~ack_sync) begin
        axi_ready_q <= 1'b1;
      end
    end
  end

  assign bridge_idle = axi_ready_q & ~req_axi_q & ~ack_sync;

  // ---------------------------------------------------------------- address decode
  function automatic logic is_core(input logic [11:2] word);
    is_core = word[11]
            | ((word >= 10'd4) & (word <= 10'd10))
            | ((word >= 10'd12) & (word <= 10'd17))
            | (word == 10'd19);
  endfunction

  // ---------------------------------------------------------------- slave states
  typedef enum logic [2:0] {
    S_IDLE,
    S_ACCEPT,
    S_HOLD,
    S_WAIT,
    S_RESP
  } state_t;

  state_t      state_q;
  logic [1:0]  hold_count_q;
  logic        write_q;
  logic        reset_seen_q;
  logic        offer_write;
  logic        take_write;
  logic        take_read;
  logic [11:2] address;
  logic [31:0] reset_status;
  logic        status_clear;

  assign offer_write = axi_awvalid & axi_wvalid;
  assign take_write  = axi_settle_q[1] & offer_write & (~is_core(axi_awaddr[11:2]) | bridge_idle);
  assign take_read   = axi_settle_q[1] & ~offer_write & axi_arvalid & (~is_core(axi_araddr[11:2]) | bridge_idle);

  // address and data are held by the master until the ready cycle
  assign address      = write_q ? axi_awaddr[11:2] : axi_araddr[11:2];
  assign reset_status = {20'd0, 4'(LANES), 6'd0, reset_seen_q, core_reset};
  assign status_clear = (state_q == S_ACCEPT) & write_q & (address == 10'd1)
                      & axi_wstrb[0] & axi_wdata[1];

  always_ff @(posedge aclk or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      state_q      <= S_IDLE;
      hold_count_q <= '0;
      write_q      <= 1'b0;
      req_axi_q    <= 1'b0;
      axi_awready  <= 1'b0;
      axi_wready   <= 1'b0;
      axi_arready  <= 1'b0;
      axi_bvalid   <= 1'b0;
      axi_bresp    <= OKAY;
      axi_rvalid   <= 1'b0;
      axi_rresp    <= OKAY;
      axi_rdata    <= '0;
      reset_seen_q <= 1'b0;
    end else begin
      reset_seen_q <= core_reset | (reset_seen_q & ~status_clear);
      axi_awready  <= 1'b0;
      axi_wready   <= 1'b0;
      axi_arready  <= 1'b0;

      case (state_q)
        S_IDLE: begin
          if (take_write | take_read) begin
            axi_awready <= take_write;
            axi_wready  <= take_write;
            axi_arready <= take_read;
            write_q     <= take_write;
            state_q     <= S_ACCEPT;
          end
        end

        S_ACCEPT: begin
          hold_count_q <= 2'd3;
          if (is_core(address)) begin
            req_axi_q <= ~core_reset;
            state_q   <= core_reset ? S_HOLD : S_WAIT;
          end else begin
            axi_bvalid <= write_q;
            axi_rvalid <= ~write_q;
            axi_bresp  <= OKAY;
            axi_rresp  <= OKAY;
            case (address)
              10'd0:   axi_rdata <= ID_VALUE;
              10'd1:   axi_rdata <= reset_status;
              default: axi_rdata <= '0;
            endcase
            state_q <= S_RESP;
          end
        end

        // The core-reset flag clears two clk edges and two to three aclk
        // edges after rst_n is released, so wait four cycles before SLVERR.
        S_HOLD: begin
          hold_count_q <= hold_count_q - 2'd1;
          if (~core_reset) begin
            req_axi_q <= 1'b1;
            state_q   <= S_WAIT;
          end else if (hold_count_q == 2'd0) begin
            axi_bvalid <= write_q;
            axi_rvalid <= ~write_q;
            axi_bresp  <= SLVERR;
            axi_rresp  <= SLVERR;
            axi_rdata  <= '0;
            state_q    <= S_RESP;
          end
        end

        S_WAIT: begin
          if (core_reset | ack_sync) begin
            req_axi_q  <= 1'b0;
            axi_bvalid <= write_q;
            axi_rvalid <= ~write_q;
            axi_bresp  <= core_reset ? SLVERR : OKAY;
            axi_rresp  <= core_reset ? SLVERR : OKAY;
            state_q    <= S_RESP;
            if (~write_q) begin
              axi_rdata <= core_reset ? 32'd0 : read_hold_q;
            end
          end
        end

        default: begin
          if ((axi_bvalid & axi_bready) | (axi_rvalid & axi_rready)) begin
            axi_bvalid <= 1'b0;
            axi_rvalid <= 1'b0;
            state_q    <= S_IDLE;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------- request holding registers
  // No reset: a reset of either side must not change them while the other
  // side may still sample them. They load only while the handshake is idle.
  logic        hold_write_q;
  logic [11:2] hold_addr_q;
  logic [31:0] hold_wdata_q;
  logic [3:0]  hold_wstrb_q;

  always_ff @(posedge aclk) begin
    if ((state_q == S_ACCEPT) & bridge_idle) begin
      hold_write_q <= write_q;
      hold_addr_q  <= address;
      hold_wdata_q <= axi_wdata;
      hold_wstrb_q <= axi_wstrb;
    end
  end

  // ================================================================ core side

  // ---------------------------------------------------------------- synchronizer and start-up
  logic       req_sync;
  logic [1:0] core_settle_q;
  logic       core_ready_q;

  sync_2ff #(
    .WIDTH (1)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_core_n),
    .d     (req_axi_q),
    .q     (req_sync)
  );

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_settle_q <= '0;
      core_ready_q  <= 1'b0;
    end else begin
      core_settle_q <= {core_settle_q[0], 1'b1};
      if (core_settle_q[1] & ~req_sync) begin
        core_ready_q <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------- core handshake
  typedef enum logic [1:0] {
    C_IDLE,
    C_BUSY,
    C_ACK
  } core_state_t;

  core_state_t core_state_q;
  logic        dropped_q;

  assign reg_req   = (core_state_q == C_IDLE) & core_ready_q & req_sync;
  assign reg_write = hold_write_q;
  assign reg_addr  = hold_addr_q;
  assign reg_wdata = hold_wdata_q;
  assign reg_wstrb = hold_wstrb_q;

  // an access whose request fell before it completed is not acknowledged
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_state_q <= C_IDLE;
      ack_core_q   <= 1'b0;
      dropped_q    <= 1'b0;
    end else begin
      case (core_state_q)
        C_IDLE: begin
          if (reg_req) begin
            dropped_q    <= 1'b0;
            core_state_q <= C_BUSY;
          end
        end

        C_BUSY: begin
          if (reg_done) begin
            ack_core_q   <= req_sync & ~dropped_q;
            core_state_q <= (req_sync & ~dropped_q) ? C_ACK : C_IDLE;
          end else if (~req_sync) begin
            dropped_q <= 1'b1;
          end
        end

        default: begin
          if (~req_sync) begin
            ack_core_q   <= 1'b0;
            core_state_q <= C_IDLE;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------- read data holding register
  // No reset; loads only while the acknowledge is low.
  logic gclk_hold;

  clock_gate u_gate_hold (
    .clk         (clk),
    .enable      ((core_state_q == C_BUSY) & reg_done),
    .test_enable (scan_en),
    .gclk        (gclk_hold)
  );

  always_ff @(posedge gclk_hold) begin
    read_hold_q <= reg_rdata;
  end

endmodule
