# ============================================================================
# settings.tcl : layout settings by stage
# ============================================================================

# ---------------------------------------------------------------- design
set design_name           coadd
set thread_count          8
set clock_port            clk
set axi_clock_port        aclk

# ---------------------------------------------------------------- kit
set kit_dir               $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef              $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef              $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set sram_dir              $kit_dir/sg13g2_sram

# Cell timing views: the platform's copies of the kit's Liberty, which
# sign-off times with. Their tables differ from those under libs.ref, and
# the flow would else see other delays than sign-off on the same layout.
# The SRAMs keep the kit's views, which sign-off's equal.
set liberty_dir           $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set cell_lib_slow         $liberty_dir/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib_fast         $liberty_dir/sg13g2_stdcell_fast_1p32V_m40C.lib
set sram_masters {
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
}
set sram_corner_slow      slow_1p08V_125C
set sram_corner_fast      fast_1p32V_m55C
set layer_rc_file         $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Wire capacitance of each corner against the nominal extraction: sign-off's
# max RC and min RC corners for this kit (specification, section 7.1).
set corner_cap_scale      {slow 1.12 typical 1.00 fast 0.88}
set site_name             CoreSite
set dont_use_cells        {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# ---------------------------------------------------------------- tracks
# Pitches follow the cell grid, not the technology LEF's default pitches.
set track_pitch_x         0.48
set track_pitch_y         0.42
set track_layers          {Metal1 Metal2 Metal3 Metal4 Metal5}

# Every fourth Metal5 track, counted from the die origin, belongs to the chip.
set reserved_layer        Metal5
set reserved_period       4
set reserved_width        0.20

# ---------------------------------------------------------------- floorplan
# The outline is fixed at RTL freeze (specification, section 8.1): 383 rows
# of core, 3 rows of margin north and south, and a die twice as wide.
set core_rows             383
set core_margin           11.34
set die_aspect            0.5
set utilization_band      {0.61 0.63}
set signal_layers         Metal2-Metal5
set clock_layers          Metal4-Metal5

# ---------------------------------------------------------------- macros
set lane_count            3
set pin_channel           140.0
set stack_gap             7.56
set reference_gap         7.56
set macro_halo_x          2.0
# Rows closer than this to an SRAM edge are cut. A row's NWell reaches
# 0.39 um past the row, and the kit's NW.b1 wants 1.8 um of PWell between
# it and the SRAM's own NWell, so 2.19 um is the least.
set macro_halo_y          2.5

# ---------------------------------------------------------------- pins
set pin_layer_south       Metal2
set pin_layer_west        Metal3
set pin_pitch_south       2.88
set pin_pitch_west        4.20
set pin_size_south        {0.20 1.00}
set pin_size_west         {1.00 0.20}
set input_bus_start       60.0
set output_bus_margin     60.0
set west_group_start      {scan 0.03 clock 0.35 register 0.55}

# ---------------------------------------------------------------- grid
set rail_width            0.44
set strap_layer           TopMetal1
set strap_width           3.20
set strap_pitch           50.40
set strap_offset          12.00
set macro_strap_layer     Metal5
set macro_strap_width     1.00
set macro_strap_pitch     20.16
set stack_cut_columns     5
set stack_top_columns     3

# ---------------------------------------------------------------- scan
set scan_chain_count      16
set scan_axi_chain        15
set scan_sync_first       {*.meta_q*}
set scan_enable_port      scan_en
set scan_in_port          scan_in
set scan_out_port         scan_out
set scan_enable_buffer    sg13g2_buf_4
set scan_enable_fanout    8

# ---------------------------------------------------------------- lane columns
# Global placement holds each lane in its column and each shared unit in
# its zone (flow/regions.tcl). Bands at the column boundaries stay free of
# every region, and a lane keeps at least the share below in its column.
set column_band           30.0
set column_share_least    0.90
set zone_input_margin     60.0
set zone_input_height     160.0
set zone_output_margin    60.0
set zone_output_height    160.0
set zone_register_width   90.0
set zone_register_south   400.0
set zone_reference_depth  80.0

# ---------------------------------------------------------------- placement
set place_density         0.70
set capture_sram_masters  {RM_IHPSG13_1P_512x64_c2_bm_bist}
set capture_rows          2
set padding_pin_count     5
set padding_sites         1
set reset_pin             RESET_B
set reset_tree_least      64
set reset_tree_buffer     sg13g2_buf_4
set reset_tree_fanout     8
set reset_tree_leaf_span  150.0

# ---------------------------------------------------------------- spare cells
# Clusters for metal-only changes (flow/spares.tcl). Each holds the cells
# below and as many tie-low cells as its tied inputs need at the fanout
# limit. Channels and strips get one cluster per pitch of length, rounded
# up, and the area south of the stacks a grid at the south pitch.
# A 784 um channel needs four clusters: with three, sites at its edges lie
# 159 um from the nearest one on the eight-neighbour grid. A strip needs
# four for its corners (164 um with three).
set spare_cells           {sg13g2_inv_2 2 sg13g2_nand2_2 2 sg13g2_nor2_2 2 sg13g2_a21oi_1 1
                           sg13g2_o21ai_1 1 sg13g2_mux2_1 1 sg13g2_xor2_1 1 sg13g2_buf_4 1
                           sg13g2_sdfrbp_1 1}
set spare_tie_cell        sg13g2_tielo
set spare_tie_fanout      8
set spare_flop_pins       {CLK RESET_B}
set spare_cluster_rows    2
set spare_channel_least   2
set spare_channel_pitch   200.0
set spare_strip_pitch     260.0
set spare_south_pitch     200.0
set spare_distance        150.0
set spare_map_step        4.0
set spare_extra_limit     20
set spare_bridge_unit     u_axi
set spare_bridge_clusters 2
set spare_core_reset      u_rst_core
set spare_bridge_reset    u_rst_axi

# ---------------------------------------------------------------- clock tree
set cts_buffers           {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer       sg13g2_buf_16
set cts_cluster_size      8
set cts_cluster_diameter  60
set cts_trunk_rule        clock_trunk
set clock_split_bound     0.17
# On global routes, which price upper nets 13% above their extraction on
# average, and some up to 10% below it.
set clock_split_route_bound 0.25
set clock_split_sizes     {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_4}
# Tree balance on global routes: the skew aim at each corner, a margin
# inside the targets, the share of it at which the balance of each stage
# stops, the moves a plan and the plans a stage (each measured on new
# routes), then the bounds of one move.
set cts_balance_aim       {slow 0.33 fast 0.235}
set cts_balance_stop      0.8
set route_balance_stop    0.6
set clock_balance_rounds  30
set clock_balance_passes  4
set clock_balance_edge    0.01
set clock_balance_slew    0.12
set clock_balance_cap     0.23
set clock_gate_cell       sg13g2_slgcp_1

# Clock targets of release 3.0 on the final layout (scripts/measure_clocks.tcl).
set clock_skew_limit      {slow 0.35 fast 0.25}
set clock_insertion_limit 2.1
set sram_advance_window   {0.6 1.1}
set upper_net_cap_limit   0.25

set sram_clock_advance    1.0
set sram_clock_buffer     sg13g2_buf_16
set sram_buffer_delay     0.15
set sram_wire_delay_per_mm 0.10
set sram_tap_cost_per_mm  0.2
set sram_clock_rounds     6
set sram_clock_tolerance  0.08
set hold_margin           0.10
set scan_input_hold_gap   0.12
set repair_margin         3

# ---------------------------------------------------------------- eco
# Slack below its target after extraction is repaired to the margin. The
# setup target keeps 0.25 ns over sign-off's limit at the 6.667 ns period,
# where the flow read within 5 ps of sign-off, and the hold target a
# sign-off hold of +0.06 ns at fast, which read up to 11 ps below the flow's
# inside the block. Outputs take their own gap (flow/eco.tcl).
set eco_setup_target      0.25
set eco_setup_margin      0.30
set eco_hold_target       0.07
set eco_hold_margin       0.075
set eco_output_hold_gap   0.03
set eco_port_delay_cells  {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# ---------------------------------------------------------------- routing
set route_adjustments     {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}

# ---------------------------------------------------------------- finish
set fill_cells            {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
set extraction_rules      $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# ---------------------------------------------------------------- views
# Cell and SRAM Liberty corners of each view corner. Every corner is
# extracted with the reference rules above: the kit's min and max rule sets
# give about 2.4 and 3 times their capacitance, so they are no corners of it.
set view_corners [dict create \
  slow    {slow_1p08V_125C slow_1p08V_125C} \
  typical {typ_1p20V_25C   typ_1p20V_25C} \
  fast    {fast_1p32V_m40C fast_1p32V_m55C}]
set view_abstract_corner  typical
