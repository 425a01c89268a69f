run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
synth_first,synthesis,0.04,0.00,-0.82,,,2332821
