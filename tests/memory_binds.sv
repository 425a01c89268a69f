// ============================================================================
// memory_binds.sv : memory checks bound to the SRAM macros and reads
// ============================================================================

bind RM_IHPSG13_1P_256x64_c2_bm_bist memory_watch #(.ADDR_BITS(8)) u_memory_watch (
  .clk  (A_CLK),
  .men  (A_MEN),
  .wen  (A_WEN),
  .ren  (A_REN),
  .addr (A_ADDR)
);

bind RM_IHPSG13_1P_64x64_c2_bm_bist memory_watch #(.ADDR_BITS(6)) u_memory_watch (
  .clk  (A_CLK),
  .men  (A_MEN),
  .wen  (A_WEN),
  .ren  (A_REN),
  .addr (A_ADDR)
);

bind RM_IHPSG13_1P_512x64_c2_bm_bist memory_watch #(.ADDR_BITS(9)) u_memory_watch (
  .clk  (A_CLK),
  .men  (A_MEN),
  .wen  (A_WEN),
  .ren  (A_REN),
  .addr (A_ADDR)
);

bind lane_accum accum_window u_accum_window (
  .clk   (clk),
  .rst_n (rst_n),
  .read  (sram_cs & ~write_now),
  .take  (gate_take),
  .rdata (sram_rdata)
);
