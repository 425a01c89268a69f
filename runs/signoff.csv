name,figure,value
coadd,bench_buffer_hold_cycles,2168
coadd,bench_cycles,46918
coadd,bench_interferogram_cycles,427
coadd,bench_registration_cycles,710
coadd,bench_stall_overruns,7
coadd,bench_truncate_overruns,5
coadd,bench_window_hold_cycles,916
coadd,cell_area_um2,1.36838e+06
coadd,core_area_um2,4.22439e+06
coadd,die_area_um2,4.32427e+06
coadd,die_aspect,2
coadd,excepted_endpoints,5852
coadd,exceptions,18
coadd,hold_slack_ns,0.034011
coadd,max_delays_ns,17.692
coadd,period_ns,7.692
coadd,power_mw,96.5181
coadd,setup_slack_ns,0.901389
coadd,synth_cells,71692
coadd,timed_endpoints,45738
coadd,wire_length_um,4.9788e+06
coadd_eco1,bench_buffer_hold_cycles,2168
coadd_eco1,bench_cycles,46936
coadd_eco1,bench_interferogram_cycles,427
coadd_eco1,bench_registration_cycles,710
coadd_eco1,bench_stall_overruns,7
coadd_eco1,bench_truncate_overruns,5
coadd_eco1,bench_window_hold_cycles,916
coadd_eco1,cell_area_um2,1.36982e+06
coadd_eco1,core_area_um2,4.22439e+06
coadd_eco1,die_area_um2,4.32427e+06
coadd_eco1,die_aspect,2
coadd_eco1,excepted_endpoints,5876
coadd_eco1,exceptions,18
coadd_eco1,hold_slack_ns,0.020365
coadd_eco1,max_delays_ns,17.692
coadd_eco1,period_ns,7.692
coadd_eco1,power_mw,96.5645
coadd_eco1,setup_slack_ns,0.285392
coadd_eco1,synth_cells,71234
coadd_eco1,timed_endpoints,45762
coadd_eco1,wire_length_um,5.03655e+06
