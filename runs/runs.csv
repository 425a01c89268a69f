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
