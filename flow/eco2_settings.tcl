# ============================================================================
# eco2_settings.tcl : settings of change 2, a metal-only ECO
# ============================================================================

# ---------------------------------------------------------------- change
set eco_change            "change 2"
set eco_prefix            eco2

# The zero detect is built once in each lane, beside the test-count select
# (lane), or once beside the register block with a net to each lane
# (register). runs/change2.rst compares the two.
set eco_detect_form       register

# ---------------------------------------------------------------- design points
# The threshold register resets to all ones on flops that reset to 0, so
# each flop holds the complement of its bit.
set eco_threshold_flops   {^u_regs\.cfg_spike_threshold\\\[%d\\\]}
set eco_threshold_bits    16
set eco_threshold_inverted 1
set eco_minimum_flops     {^u_regs\.cfg_spike_min_pixels\\\[}
set eco_count_flops       {^g_lane\\\[%d\\\]\.u_lane\.u_ctrl\.d_mean_count\\\[}
set eco_cone_depth        6
set eco_minimum_depth     8

# ---------------------------------------------------------------- spare cells
# Gate kinds by the merge that they make: a21oi and o21ai with A1 and A2
# joined are a NOR and a NAND, and a mux with its select joined to A1 is an
# OR. The gate on the select is a mux whose select is the zero flag.
set eco_mux_kind          mux2

# The zero flag runs 0.7 to 2.4 mm to the lanes, over the 0.3 pF that most
# spare gates drive at the slow corner, so each lane's net gets a spare
# buf_4 of its own.
set eco_driver_kind       buf

# ---------------------------------------------------------------- routing
set eco_route_threads     8
