// ============================================================================
// coadd_dispatch.sv : input register, framing and lane select
// ============================================================================

module coadd_dispatch #(
  parameter int LANES = 3
) (
  input  logic             clk,
  input  logic             rst_n,

  // input pins
  input  logic             in_valid,
  input  logic             in_start,
  input  logic             in_dir,
  input  logic [15:0]      in_tag,
  input  logic [63:0]      in_data,

  input  logic             cfg_enable,

  // to the lanes
  output logic [LANES-1:0] lane_start,
  output logic [LANES-1:0] lane_beat,
  output logic [LANES-1:0] lane_abort,
  output logic [7:0]       beat_index,
  output logic [63:0]      beat_data,
  output logic [15:0]      beat_tag,
  output logic             beat_dir,

  // events
  output logic             ev_truncated,
  output logic             ev_stray
);

  // ---------------------------------------------------------------- pin register
  logic        pin_valid_q;
  logic        pin_start_q;
  logic        pin_dir_q;
  logic [15:0] pin_tag_q;
  logic [63:0] pin_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid_q <= 1'b0;
      pin_start_q <= 1'b0;
    end else begin
      pin_valid_q <= in_valid;
      pin_start_q <= in_valid & in_start;
    end
  end

  // data is used only with a valid beat
  always_ff @(posedge clk) begin
    pin_dir_q  <= in_dir;
    pin_tag_q  <= in_tag;
    pin_data_q <= in_data;
  end

  // ---------------------------------------------------------------- framing
  logic             recv_q;
  logic             skip_q;
  logic [7:0]       count_q;
  logic [LANES-1:0] owner_q;
  logic [LANES-1:0] next_q;

  logic start;
  logic taken;
  logic follow;
  logic last;
  logic stray;
  logic cut;

  assign start  = pin_start_q;
  assign taken  = start & cfg_enable;
  assign follow = pin_valid_q & ~pin_start_q & (recv_q | skip_q);
  assign last   = (count_q == 8'd255);
  assign stray  = pin_valid_q & ~pin_start_q & ~recv_q & ~skip_q & cfg_enable;
  assign cut    = start & recv_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recv_q  <= 1'b0;
      skip_q  <= 1'b0;
      count_q <= '0;
      owner_q <= '0;
      next_q  <= LANES'(1);
    end else begin
      if (start) begin
        recv_q  <= cfg_enable;
        skip_q  <= ~cfg_enable;
        count_q <= 8'd1;
      end else if (follow) begin
        count_q <= count_q + 8'd1;
        if (last) begin
          recv_q <= 1'b0;
          skip_q <= 1'b0;
        end
      end
      if (taken) begin
        owner_q <= next_q;
        next_q  <= {next_q[LANES-2:0], next_q[LANES-1]};
      end
    end
  end

  // ---------------------------------------------------------------- lane register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_start   <= '0;
      lane_beat    <= '0;
      lane_abort   <= '0;
      beat_index   <= '0;
      ev_truncated <= 1'b0;
      ev_stray     <= 1'b0;
    end else begin
      lane_start   <= taken ? next_q : '0;
      lane_beat    <= taken ? next_q : ((follow & recv_q) ? owner_q : '0);
      lane_abort   <= cut ? owner_q : '0;
      beat_index   <= start ? 8'd0 : count_q;
      ev_truncated <= cut;
      ev_stray     <= stray;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= pin_data_q;
    beat_tag  <= pin_tag_q;
    beat_dir  <= pin_dir_q;
  end

endmodule
