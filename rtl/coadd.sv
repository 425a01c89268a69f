// ============================================================================
// coadd.sv : interferogram coadder top level
// ============================================================================

module coadd #(
  parameter int LANES = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         aclk,
  input  logic         aresetn,
  input  logic         test_mode,
  input  logic         scan_en,
  // scan chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,

  // input stream
  input  logic         in_valid,
  input  logic         in_start,
  input  logic         in_dir,
  input  logic [15:0]  in_tag,
  input  logic [63:0]  in_data,

  // output stream
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic [1:0]   out_lane,
  output logic         out_header,
  output logic         out_last,

  // registers
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  input  logic [11:0]  axi_araddr,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rvalid,
  input  logic         axi_rready
);

  assign scan_out = '0;

  // ---------------------------------------------------------------- resets
  logic rst_core_n;
  logic rst_axi_n;

  reset_sync u_rst_core (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_core_n)
  );

  reset_sync u_rst_axi (
    .clk       (aclk),
    .rst_n_in  (aresetn),
    .test_mode (test_mode),
    .rst_n_out (rst_axi_n)
  );

  // ---------------------------------------------------------------- register access
  logic        reg_req;
  logic        reg_write;
  logic [11:2] reg_addr;
  logic [31:0] reg_wdata;
  logic [3:0]  reg_wstrb;
  logic        reg_done;
  logic [31:0] reg_rdata;

  coadd_axi #(
    .LANES (LANES)
  ) u_axi (
    .aclk        (aclk),
    .rst_axi_n   (rst_axi_n),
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
    .axi_rready  (axi_rready),
    .clk         (clk),
    .rst_core_n  (rst_core_n),
    .scan_en     (scan_en),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_wstrb   (reg_wstrb),
    .reg_done    (reg_done),
    .reg_rdata   (reg_rdata)
  );

  // ---------------------------------------------------------------- core registers
  logic                   ref_bus_req;
  logic                   ref_bus_write;
  logic [8:0]             ref_bus_addr;
  logic [31:0]            ref_bus_wdata;
  logic [3:0]             ref_bus_wstrb;
  logic                   ref_bus_done;
  logic [31:0]            ref_bus_rdata;
  logic                   cfg_enable;
  logic [4:0]             cfg_coadd_pixels;
  logic [9:0]             cfg_zpd_nominal;
  logic [15:0]            cfg_spike_threshold;
  logic [3:0]             cfg_spike_min_pixels;
  logic [1:0]             cfg_ref_bank;
  logic                   flush;
  logic                   ev_truncated;
  logic                   ev_stray;
  logic [LANES-1:0]       ev_accepted;
  logic [LANES-1:0]       ev_overrun;
  logic [LANES-1:0]       ev_bin;
  logic [LANES-1:0]       ev_spikes;
  logic [LANES-1:0][10:0] ev_spike_count;
  logic [LANES-1:0]       lane_busy;

  coadd_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk                  (clk),
    .rst_n                (rst_core_n),
    .scan_en              (scan_en),
    .reg_req              (reg_req),
    .reg_write            (reg_write),
    .reg_addr             (reg_addr),
    .reg_wdata            (reg_wdata),
    .reg_wstrb            (reg_wstrb),
    .reg_done             (reg_done),
    .reg_rdata            (reg_rdata),
    .ref_bus_req          (ref_bus_req),
    .ref_bus_write        (ref_bus_write),
    .ref_bus_addr         (ref_bus_addr),
    .ref_bus_wdata        (ref_bus_wdata),
    .ref_bus_wstrb        (ref_bus_wstrb),
    .ref_bus_done         (ref_bus_done),
    .ref_bus_rdata        (ref_bus_rdata),
    .cfg_enable           (cfg_enable),
    .cfg_coadd_pixels     (cfg_coadd_pixels),
    .cfg_zpd_nominal      (cfg_zpd_nominal),
    .cfg_spike_threshold  (cfg_spike_threshold),
    .cfg_spike_min_pixels (cfg_spike_min_pixels),
    .cfg_ref_bank         (cfg_ref_bank),
    .flush                (flush),
    .ev_truncated         (ev_truncated),
    .ev_stray             (ev_stray),
    .ev_accepted          (ev_accepted),
    .ev_overrun           (ev_overrun),
    .ev_bin               (ev_bin),
    .ev_spikes            (ev_spikes),
    .ev_spike_count       (ev_spike_count),
    .lane_busy            (lane_busy)
  );

  // ---------------------------------------------------------------- dispatch
  logic [LANES-1:0] lane_start;
  logic [LANES-1:0] lane_beat;
  logic [LANES-1:0] lane_abort;
  logic [7:0]       beat_index;
  logic [63:0]      beat_data;
  logic [15:0]      beat_tag;
  logic             beat_dir;

  coadd_dispatch #(
    .LANES (LANES)
  ) u_dispatch (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .in_valid     (in_valid),
    .in_start     (in_start),
    .in_dir       (in_dir),
    .in_tag       (in_tag),
    .in_data      (in_data),
    .cfg_enable   (cfg_enable),
    .lane_start   (lane_start),
    .lane_beat    (lane_beat),
    .lane_abort   (lane_abort),
    .beat_index   (beat_index),
    .beat_data    (beat_data),
    .beat_tag     (beat_tag),
    .beat_dir     (beat_dir),
    .ev_truncated (ev_truncated),
    .ev_stray     (ev_stray)
  );

  // ---------------------------------------------------------------- reference memory
  logic [1:0]             ref_slot;
  logic [LANES-1:0]       ref_req;
  logic [LANES-1:0][7:0]  ref_addr;
  logic [LANES-1:0]       ref_rvalid;
  logic [63:0]            ref_rdata;

  coadd_reference #(
    .LANES (LANES)
  ) u_reference (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .ref_slot   (ref_slot),
    .ref_req    (ref_req),
    .ref_addr   (ref_addr),
    .ref_rvalid (ref_rvalid),
    .ref_rdata  (ref_rdata),
    .bus_req    (ref_bus_req),
    .bus_write  (ref_bus_write),
    .bus_addr   (ref_bus_addr),
    .bus_wdata  (ref_bus_wdata),
    .bus_wstrb  (ref_bus_wstrb),
    .bus_done   (ref_bus_done),
    .bus_rdata  (ref_bus_rdata)
  );

  // ---------------------------------------------------------------- lanes
  logic [LANES-1:0]         lane_out_valid;
  logic [LANES-1:0]         lane_out_ready;
  logic [LANES-1:0][127:0]  lane_out_data;
  logic [LANES-1:0]         lane_out_header;
  logic [LANES-1:0]         lane_out_last;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    coadd_lane #(
      .LANE (k)
    ) u_lane (
      .clk                  (clk),
      .rst_n                (rst_core_n),
      .scan_en              (scan_en),
      .lane_start           (lane_start[k]),
      .lane_beat            (lane_beat[k]),
      .lane_abort           (lane_abort[k]),
      .beat_index           (beat_index),
      .beat_data            (beat_data),
      .beat_tag             (beat_tag),
      .beat_dir             (beat_dir),
      .cfg_coadd_pixels     (cfg_coadd_pixels),
      .cfg_zpd_nominal      (cfg_zpd_nominal),
      .cfg_spike_threshold  (cfg_spike_threshold),
      .cfg_spike_min_pixels (cfg_spike_min_pixels),
      .cfg_ref_bank         (cfg_ref_bank),
      .flush                (flush),
      .ref_slot             (ref_slot),
      .ref_req              (ref_req[k]),
      .ref_addr             (ref_addr[k]),
      .ref_rvalid           (ref_rvalid[k]),
      .ref_rdata            (ref_rdata),
      .lane_out_valid       (lane_out_valid[k]),
      .lane_out_ready       (lane_out_ready[k]),
      .lane_out_data        (lane_out_data[k]),
      .lane_out_header      (lane_out_header[k]),
      .lane_out_last        (lane_out_last[k]),
      .ev_accepted          (ev_accepted[k]),
      .ev_overrun           (ev_overrun[k]),
      .ev_bin               (ev_bin[k]),
      .ev_spikes            (ev_spikes[k]),
      .ev_spike_count       (ev_spike_count[k]),
      .lane_busy            (lane_busy[k])
    );
  end

  // ---------------------------------------------------------------- merge
  coadd_merge #(
    .LANES (LANES)
  ) u_merge (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .scan_en         (scan_en),
    .lane_out_valid  (lane_out_valid),
    .lane_out_data   (lane_out_data),
    .lane_out_header (lane_out_header),
    .lane_out_last   (lane_out_last),
    .lane_out_ready  (lane_out_ready),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_data        (out_data),
    .out_lane        (out_lane),
    .out_header      (out_header),
    .out_last        (out_last)
  );

endmodule
