name,figure,value
coadd,bench_buffer_hold_cycles,2168
coadd,bench_cycles,46936
coadd,bench_interferogram_cycles,427
coadd,bench_registration_cycles,710
coadd,bench_stall_overruns,7
coadd,bench_truncate_overruns,5
coadd,bench_window_hold_cycles,916
coadd,cell_area_um2,1.39899e+06
coadd,core_area_um2,4.22439e+06
coadd,die_area_um2,4.32427e+06
coadd,die_aspect,2
coadd,excepted_endpoints,6048
coadd,exceptions,18
coadd,hold_slack_ns,0.08318
coadd,max_delays_ns,17.692
coadd,period_ns,7.692
coadd,power_mw,99.7821
coadd,setup_slack_ns,0.82969
coadd,synth_cells,71234
coadd,timed_endpoints,45934
coadd,wire_length_um,5.90704e+06
