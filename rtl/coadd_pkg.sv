// ============================================================================
// coadd_pkg.sv : shared constants of the coadder
// ============================================================================

package coadd_pkg;

  // ---------------------------------------------------------------- framing
  localparam int SAMPLES     = 1024;
  localparam int BEATS       = 256;
  localparam int WIN_WORDS   = 36;

  // ---------------------------------------------------------------- reference
  localparam int REF_LATENCY = 4;

  // ---------------------------------------------------------------- registers
  localparam logic [31:0] ID_VALUE            = 32'h434F_4144;
  localparam logic [4:0]  PIXELS_RESET        = 5'd1;
  localparam logic [9:0]  ZPD_RESET           = 10'd512;
  localparam logic [9:0]  ZPD_MIN             = 10'd72;
  localparam logic [9:0]  ZPD_MAX             = 10'd952;
  localparam logic [15:0] THRESHOLD_RESET     = 16'hFFFF;
  localparam logic [3:0]  MIN_PIXELS_RESET    = 4'd1;

endpackage
