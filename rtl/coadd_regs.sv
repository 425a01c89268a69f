// ============================================================================
// coadd_regs.sv : core registers, status and event counters
// ============================================================================

module coadd_regs
  import coadd_pkg::PIXELS_RESET;
  import coadd_pkg::ZPD_RESET;
  import coadd_pkg::ZPD_MIN;
  import coadd_pkg::ZPD_MAX;
  import coadd_pkg::THRESHOLD_RESET;
  import coadd_pkg::MIN_PIXELS_RESET;
#(
  parameter int LANES = 3
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // bridge
  input  logic                   reg_req,
  input  logic                   reg_write,
  input  logic [11:2]            reg_addr,
  input  logic [31:0]            reg_wdata,
  input  logic [3:0]             reg_wstrb,
  output logic                   reg_done,
  output logic [31:0]            reg_rdata,

  // reference memory access
  output logic                   ref_bus_req,
  output logic                   ref_bus_write,
  output logic [8:0]             ref_bus_addr,
  output logic [31:0]            ref_bus_wdata,
  output logic [3:0]             ref_bus_wstrb,
  input  logic                   ref_bus_done,
  input  logic [31:0]            ref_bus_rdata,

  // configuration
  output logic                   cfg_enable,
  output logic [4:0]             cfg_coadd_pixels,
  output logic [9:0]             cfg_zpd_nominal,
  output logic [15:0]            cfg_spike_threshold,
  output logic [3:0]             cfg_spike_min_pixels,
  output logic [1:0]             cfg_ref_bank,
  output logic                   flush,

  // events
  input  logic                   ev_truncated,
  input  logic                   ev_stray,
  input  logic [LANES-1:0]       ev_accepted,
  input  logic [LANES-1:0]       ev_overrun,
  input  logic [LANES-1:0]       ev_bin,
  input  logic [LANES-1:0]       ev_spikes,
  input  logic [LANES-1:0][10:0] ev_spike_count,
  input  logic [LANES-1:0]       lane_busy
);

  // ---------------------------------------------------------------- register words
  localparam logic [9:0] W_CONTROL   = 10'h004;
  localparam logic [9:0] W_PIXELS    = 10'h005;
  localparam logic [9:0] W_ZPD       = 10'h006;
  localparam logic [9:0] W_THRESHOLD = 10'h007;
  localparam logic [9:0] W_REF_BANK  = 10'h008;
  localparam logic [9:0] W_STATUS    = 10'h009;
  localparam logic [9:0] W_LANE_BUSY = 10'h00A;
  localparam logic [9:0] W_ACCEPTED  = 10'h00C;
  localparam logic [9:0] W_TRUNCATED = 10'h00D;
  localparam logic [9:0] W_OVERRUNS  = 10'h00E;
  localparam logic [9:0] W_STRAY     = 10'h00F;
  localparam logic [9:0] W_BINS      = 10'h010;
  localparam logic [9:0] W_SPIKES    = 10'h011;
  localparam logic [9:0] W_SPIKE_MIN = 10'h013;

  // ---------------------------------------------------------------- access decode
  logic local_access;
  logic local_write;

  assign local_access = reg_req & ~reg_addr[11];
  assign local_write  = local_access & reg_write;

  assign ref_bus_req   = reg_req & reg_addr[11];
  assign ref_bus_write = reg_write;
  assign ref_bus_addr  = reg_addr[10:2];
  assign ref_bus_wdata = reg_wdata;
  assign ref_bus_wstrb = reg_wstrb;

  // ---------------------------------------------------------------- write values
  logic [9:2] zpd_merged;
  logic [9:0] zpd_aligned;
  logic [9:0] zpd_limited;
  logic [4:0] pixels_limited;
  logic [3:0] min_pixels_limited;

  assign zpd_merged  = {reg_wstrb[1] ? reg_wdata[9:8] : cfg_zpd_nominal[9:8],
                        reg_wstrb[0] ? reg_wdata[7:2] : cfg_zpd_nominal[7:2]};
  assign zpd_aligned = {zpd_merged, 2'b00};

  always_comb begin
    if (zpd_aligned < ZPD_MIN) begin
      zpd_limited = ZPD_MIN;
    end else if (zpd_aligned > ZPD_MAX) begin
      zpd_limited = ZPD_MAX;
    end else begin
      zpd_limited = zpd_aligned;
    end

    if (reg_wdata[4:0] == 5'd0) begin
      pixels_limited = 5'd1;
    end else if (reg_wdata[4:0] > 5'd16) begin
      pixels_limited = 5'd16;
    end else begin
      pixels_limited = reg_wdata[4:0];
    end

    if (reg_wdata[3:0] == 4'd0) begin
      min_pixels_limited = 4'd1;
    end else begin
      min_pixels_limited = reg_wdata[3:0];
    end
  end

  // ---------------------------------------------------------------- configuration registers
  logic [2:0] status_q;
  logic [2:0] status_set;
  logic [2:0] status_clear;

  assign status_set   = {|ev_overrun, ev_stray, ev_truncated};
  assign status_clear = (local_write & (reg_addr == W_STATUS) & reg_wstrb[0]) ? reg_wdata[2:0] : 3'd0;

  // These registers stay on the free clock. Their reset values are not 0,
  // and in two-state simulation a gated register takes its asynchronous
  // reset only from a falling reset edge, which the synchronized core reset
  // does not give at power-up.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable           <= 1'b0;
      cfg_coadd_pixels     <= PIXELS_RESET;
      cfg_zpd_nominal      <= ZPD_RESET;
      cfg_spike_threshold  <= THRESHOLD_RESET;
      cfg_spike_min_pixels <= MIN_PIXELS_RESET;
      cfg_ref_bank         <= '0;
      flush                <= 1'b0;
      status_q             <= '0;
    end else begin
      flush         <= local_write & (reg_addr == W_CONTROL) & reg_wstrb[0] & reg_wdata[1];
      status_q      <= (status_q & ~status_clear) | status_set;

      if (local_write & reg_wstrb[0]) begin
        case (reg_addr)
          W_CONTROL:   cfg_enable           <= reg_wdata[0];
          W_PIXELS:    cfg_coadd_pixels     <= pixels_limited;
          W_REF_BANK:  cfg_ref_bank         <= reg_wdata[1:0];
          W_SPIKE_MIN: cfg_spike_min_pixels <= min_pixels_limited;
          default:     ;
        endcase
      end

      if (local_write & (reg_addr == W_ZPD) & (|reg_wstrb[1:0])) begin
        cfg_zpd_nominal <= zpd_limited;
      end

      if (local_write & (reg_addr == W_THRESHOLD)) begin
        if (reg_wstrb[0]) begin
          cfg_spike_threshold[7:0] <= reg_wdata[7:0];
        end
        if (reg_wstrb[1]) begin
          cfg_spike_threshold[15:8] <= reg_wdata[15:8];
        end
      end
    end
  end

  // ---------------------------------------------------------------- event totals per cycle
  localparam int COUNT_BITS = $clog2(LANES + 1);

  logic [COUNT_BITS-1:0] accepted_sum;
  logic [COUNT_BITS-1:0] overrun_sum;
  logic [COUNT_BITS-1:0] bin_sum;
  logic [12:0]           spike_sum;

  always_comb begin
    accepted_sum = '0;
    overrun_sum  = '0;
    bin_sum      = '0;
    spike_sum    = '0;
    for (int k = 0; k < LANES; k++) begin
      accepted_sum = accepted_sum + COUNT_BITS'(ev_accepted[k]);
      overrun_sum  = overrun_sum + COUNT_BITS'(ev_overrun[k]);
      bin_sum      = bin_sum + COUNT_BITS'(ev_bin[k]);
      spike_sum    = spike_sum + (ev_spikes[k] ? 13'(ev_spike_count[k]) : 13'd0);
    end
  end

  // ---------------------------------------------------------------- counters
  // Totals are registered first, so a counter adds one short value per cycle.
  logic                  clear;
  logic                  truncated_q;
  logic                  stray_q;
  logic [COUNT_BITS-1:0] accepted_q;
  logic [COUNT_BITS-1:0] overrun_q;
  logic [COUNT_BITS-1:0] bin_q;
  logic [12:0]           spike_q;
  logic [31:0]           count_accepted_q;
  logic [31:0]           count_truncated_q;
  logic [31:0]           count_overruns_q;
  logic [31:0]           count_stray_q;
  logic [31:0]           count_bins_q;
  logic [31:0]           count_spikes_q;

  assign clear = local_write & (reg_addr == W_CONTROL) & reg_wstrb[0] & reg_wdata[2];

  // A counter changes only on a clear or a total other than 0.
  logic count_now;
  logic gclk_counters;

  assign count_now = clear
                   | truncated_q
                   | stray_q
                   | (accepted_q != '0)
                   | (overrun_q != '0)
                   | (bin_q != '0)
                   | (spike_q != '0);

  clock_gate u_gate_counters (
    .clk         (clk),
    .enable      (count_now),
    .test_enable (scan_en),
    .gclk        (gclk_counters)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      truncated_q       <= 1'b0;
      stray_q           <= 1'b0;
      accepted_q        <= '0;
      overrun_q         <= '0;
      bin_q             <= '0;
      spike_q           <= '0;
    end else if (clear) begin
      truncated_q       <= 1'b0;
      stray_q           <= 1'b0;
      accepted_q        <= '0;
      overrun_q         <= '0;
      bin_q             <= '0;
      spike_q           <= '0;
    end else begin
      truncated_q       <= ev_truncated;
      stray_q           <= ev_stray;
      accepted_q        <= accepted_sum;
      overrun_q         <= overrun_sum;
      bin_q             <= bin_sum;
      spike_q           <= spike_sum;
    end
  end

  always_ff @(posedge gclk_counters or negedge rst_n) begin
    if (!rst_n) begin
      count_accepted_q  <= '0;
      count_truncated_q <= '0;
      count_overruns_q  <= '0;
      count_stray_q     <= '0;
      count_bins_q      <= '0;
      count_spikes_q    <= '0;
    end else if (clear) begin
      count_accepted_q  <= '0;
      count_truncated_q <= '0;
      count_overruns_q  <= '0;
      count_stray_q     <= '0;
      count_bins_q      <= '0;
      count_spikes_q    <= '0;
    end else begin
      count_accepted_q  <= count_accepted_q + 32'(accepted_q);
      count_truncated_q <= count_truncated_q + 32'(truncated_q);
      count_overruns_q  <= count_overruns_q + 32'(overrun_q);
      count_stray_q     <= count_stray_q + 32'(stray_q);
      count_bins_q      <= count_bins_q + 32'(bin_q);
      count_spikes_q    <= count_spikes_q + 32'(spike_q);
    end
  end

  // ---------------------------------------------------------------- read data
  logic [31:0] read_value;
  logic [31:0] local_rdata_q;
  logic        local_done_q;
  logic        gclk_access;

  clock_gate u_gate_access (
    .clk         (clk),
    .enable      (local_access),
    .test_enable (scan_en),
    .gclk        (gclk_access)
  );

  always_comb begin
    case (reg_addr)
      W_CONTROL:   read_value = {31'd0, cfg_enable};
      W_PIXELS:    read_value = {27'd0, cfg_coadd_pixels};
      W_ZPD:       read_value = {22'd0, cfg_zpd_nominal};
      W_THRESHOLD: read_value = {16'd0, cfg_spike_threshold};
      W_REF_BANK:  read_value = {30'd0, cfg_ref_bank};
      W_STATUS:    read_value = {29'd0, status_q};
      W_LANE_BUSY: read_value = 32'(lane_busy);
      W_ACCEPTED:  read_value = count_accepted_q;
      W_TRUNCATED: read_value = count_truncated_q;
      W_OVERRUNS:  read_value = count_overruns_q;
      W_STRAY:     read_value = count_stray_q;
      W_BINS:      read_value = count_bins_q;
      W_SPIKES:    read_value = count_spikes_q;
      W_SPIKE_MIN: read_value = {28'd0, cfg_spike_min_pixels};
      default:     read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      local_done_q <= 1'b0;
    end else begin
      local_done_q <= local_access;
    end
  end

  always_ff @(posedge gclk_access or negedge rst_n) begin
    if (!rst_n) begin
      local_rdata_q <= '0;
    end else begin
      local_rdata_q <= read_value;
    end
  end

  assign reg_done  = local_done_q | ref_bus_done;
  assign reg_rdata = ref_bus_done ? ref_bus_rdata : local_rdata_q;

endmodule
