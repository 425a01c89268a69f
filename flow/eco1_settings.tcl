# ============================================================================
# eco1_settings.tcl : settings of change 1 on the release database
# ============================================================================

# ---------------------------------------------------------------- inputs
set eco1_start_db         $::env(ECO_START_DB)
set eco1_start_chains     $::env(ECO_START_CHAINS)
set eco1_netlist          $::env(ECO_NETLIST)
set eco1_registers        $::env(ECO_REGISTERS)
set eco1_start_registers  $::env(ECO_START_REGISTERS)
set eco1_cone_file        $::env(FLOW_BUILD)/eco/eco1_cones.tcl

# ---------------------------------------------------------------- changed registers
# Registers whose next state differs under change 1, by the RTL names of the
# register record. A range [high:low] stands for each bit of it. Each group
# is {reason names}.
set eco1_register_groups [dict create \
  min_pixels {
    "new register at word 0x013, reset to 1"
    {u_regs/cfg_spike_min_pixels[3:0]}
  } \
  read_back {
    "word 0x013 reads the new register instead of 0"
    {u_regs/local_rdata_q[3:0]}
  } \
  mean_count {
    "each descriptor's count is loaded through the compare with the new register"
    {g_lane[0].u_lane/u_ctrl/d_mean_count[7:0]
     g_lane[1].u_lane/u_ctrl/d_mean_count[7:0]
     g_lane[2].u_lane/u_ctrl/d_mean_count[7:0]}
  } \
  bridge {
    "the slave's next state reads is_core(), which gains word 19"
    {u_axi/state_q[2:0] u_axi/write_q u_axi/req_axi_q
     u_axi/axi_awready u_axi/axi_wready u_axi/axi_arready
     u_axi/axi_bvalid u_axi/axi_rvalid
     u_axi/axi_bresp[1:0] u_axi/axi_rresp[1:0] u_axi/axi_rdata[31:0]}
  }]
set eco1_new_groups       {min_pixels}

# ---------------------------------------------------------------- cones
# Cells that pass their input unchanged; the cone copy looks through them.
set eco1_buffer_cells     {sg13g2_buf_* sg13g2_dlygate*}
# Inputs that may be swapped without changing the function, by cell family.
set eco1_symmetric_cells  {and2 and3 and4 or2 or3 or4 nand2 nand3 nand4 nor2 nor3 nor4 xor2 xnor2}
set eco1_tie_cells        {sg13g2_tielo sg13g2_tiehi}
set eco1_prefix           eco1_

# ---------------------------------------------------------------- sweep
# Cells that the sweep never removes, besides registers and macros.
set eco1_kept_cells       {sg13g2_fill_* sg13g2_antennanp sg13g2_slgcp_* sg13g2_lgcp_*}

# ---------------------------------------------------------------- trees
# A new flop joins the nearest net of each tree that has a load to spare.
set eco1_clock_fanout     8
set eco1_reset_fanout     $reset_tree_fanout
set eco1_enable_fanout    $scan_enable_fanout
set eco1_scan_chains      {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}

# ---------------------------------------------------------------- repair
# Setup and hold targets and margins are those of the release's eco
# section; a round routes and extracts again, up to this many rounds.
set eco1_repair_rounds    3
