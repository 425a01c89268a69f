run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
synth_first,synthesis,0.04,0.00,-0.82,,,2332821
route_first,final,0.341,0.000,0.073,0,0,2621399
signoff_first,signoff,0.928,0.000,0.025,0,0,2616384
fixed_outline_first,signoff,0.232,0.000,0.114,0,520,2660561
liberty_aligned,eco,0.980,0.000,0.025,0,0,2618041
closure,signoff,0.901,0.000,0.034,0,0,2622417
release,signoff,0.901,0.000,0.034,0,0,2622417
eco1_stage,eco1,0.170,0.000,0.023,0,0,2623860
eco1_signoff,signoff,0.285,0.000,0.020,0,0,2623859
closure_eco1,signoff,0.285,0.000,0.020,0,0,2623859
release_eco1,signoff,0.285,0.000,0.020,0,0,2623859
regions_first,eco,0.401,0.000,0.061,0,0,2627904
spares_reset_root,eco,0.075,0.000,0.045,0,0,2645340
spares_reset_leaf,eco,0.599,0.000,0.116,0,0,
release2_signoff_first,signoff,0.599,0.000,0.117,0,0,
reset_leaf_span,signoff,0.830,0.000,0.083,0,0,2653024
cts_max_skew_trial,eco,0.594,0.000,0.053,0,0,
cts_buffer_distance_trial,eco,0.724,0.000,0.070,0,0,
closure_2.0,signoff,0.830,0.000,0.083,0,0,2653024
release_2.0,signoff,0.830,0.000,0.083,0,0,2653024
eco2_first_layout,signoff,0.781,0.000,0.083,0,0,2653024
eco2_trunk_spacing,eco,0.641,0.000,0.077,0,0,2653024
closure_2.1,signoff,0.750,0.000,0.083,0,0,2653024
release_2.1,signoff,0.750,0.000,0.083,0,0,2653024
tree_attempt_1,eco,0.487,0.000,0.115,0,0,
tree_attempt_2,eco,0.825,0.000,0.130,0,0,
tree_attempt_2_density_0p90,eco,0.770,0.000,0.106,0,0,
tree_attempt_3,eco,0.777,0.000,0.104,0,0,
tree_builder_density_0p90,eco,0.663,0.000,0.103,0,0,
closure_3.0_builder_tree,signoff,0.605,0.000,0.044,0,0,
r1_sram_buffers_at_taps,eco,0.690,0.000,0.131,0,0,
r2_reset_trees_after_placement,eco,0.470,0.000,0.128,0,0,
r3_sram_aim_clock_mean,eco,0.473,0.000,0.128,0,0,
r4_sram_buffers_at_taps_routes,eco,0.691,0.000,0.128,0,0,
r5_sram_aim_1p05,eco,0.518,0.000,0.128,0,0,
r6_port_hold_gap_all_ports,eco,0.731,0.000,0.095,0,0,
r7_cts_hold_margin_0p05,eco,0.655,0.000,0.103,0,0,
closure_3.0_8cf77f4,signoff,0.684,0.000,0.129,0,0,
eco_output_port_cells,eco,0.690,0.000,0.071,0,0,
closure_3.0,signoff,0.692,0.000,0.071,0,0,2656328
r8_capture_registers,eco,0.796,0.000,0.102,0,0,
r8_eco_hold_missed_only,eco,0.864,0.000,0.080,0,0,
r8_signoff_slack,signoff,0.953,0.000,0.080,,,
r9_cts_clock_wire_rc,eco,0.864,0.000,0.080,0,0,
r10_cts_cap_derate,eco,0.797,0.000,0.078,0,0,
r11_split_same_size,eco,0.813,0.000,0.073,0,0,
r12_split_half_size,eco,0.905,0.000,0.077,0,0,
r13_eco_balance_all_nets,eco,0.937,0.000,0.029,0,0,
r13_eco_balance_reach_1000,eco,0.771,0.000,-0.005,0,0,
r14_cts_balance_estimate,eco,0.900,0.000,0.075,0,0,
r15_cts_balance_routes,eco,0.861,0.000,0.072,0,0,
r16_route_balance,eco,0.846,0.000,0.070,0,0,
r16_signoff_slack,signoff,0.914,0.000,0.074,,,
r17_route_balance_0p6,eco,0.878,0.000,0.078,0,0,
r17_signoff_slack,signoff,0.965,0.000,0.078,,,
r40_release3_at_6667,signoff,-0.059,,,,,
r40_release3_rtl_place_6667,place,-0.825,-8.735,,,,2595441
r40_a1_first,eco,0.443,0.000,0.079,0,0,2656958
r40_a1_signoff_slack,signoff,0.504,0.000,0.083,,,
r40_e1_eco_balance,eco,,,,0,0,
r40_a3_route_passes,eco,0.423,0.000,0.076,0,0,
r40_b1_cts_max_skew,eco,0.359,0.000,0.063,0,0,
r40_b2_cts_no_timing,eco,0.234,0.000,0.066,0,0,
r40_c1_route_passes,eco,0.306,0.000,0.075,0,0,2660338
r40_c4_short_passes,eco,0.267,0.000,0.076,0,0,
r40_c6_sram_aim,eco,0.299,0.000,0.076,0,0,
r40_closure_3a3469f_signoff,signoff,0.339,0.000,0.071,,0,2660338
r40_closure_c487799_signoff,signoff,0.340,0.000,0.071,,0,2660338
