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
