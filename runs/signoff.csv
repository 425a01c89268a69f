name,figure,value
coadd,bench_buffer_hold_cycles,2168
coadd,bench_cycles,47114
coadd,bench_interferogram_cycles,427
coadd,bench_registration_cycles,709
coadd,bench_stall_overruns,7
coadd,bench_truncate_overruns,5
coadd,bench_window_hold_cycles,916
coadd,cell_area_um2,1.4063e+06
coadd,core_area_um2,4.22439e+06
coadd,die_area_um2,4.32427e+06
coadd,die_aspect,2
coadd,excepted_endpoints,6296
coadd,exceptions,20
coadd,hold_slack_ns,0.071321
coadd,max_delays_ns,16.667
coadd,multicycles,3
coadd,period_ns,6.667
coadd,power_mw,94.3917
coadd,setup_slack_ns,0.340271
coadd,synth_cells,71420
coadd,timed_endpoints,45992
coadd,wire_length_um,5.71554e+06
coadd_eco2,bench_buffer_hold_cycles,2168
coadd_eco2,bench_cycles,46936
coadd_eco2,bench_interferogram_cycles,427
coadd_eco2,bench_registration_cycles,710
coadd_eco2,bench_stall_overruns,7
coadd_eco2,bench_truncate_overruns,5
coadd_eco2,bench_window_hold_cycles,916
coadd_eco2,cell_area_um2,1.39899e+06
coadd_eco2,core_area_um2,4.22439e+06
coadd_eco2,die_area_um2,4.32427e+06
coadd_eco2,die_aspect,2
coadd_eco2,excepted_endpoints,6048
coadd_eco2,exceptions,18
coadd_eco2,hold_slack_ns,0.08318
coadd_eco2,max_delays_ns,17.692
coadd_eco2,period_ns,7.692
coadd_eco2,power_mw,99.7896
coadd_eco2,setup_slack_ns,0.749685
coadd_eco2,synth_cells,71416
coadd_eco2,timed_endpoints,45934
coadd_eco2,wire_length_um,5.91657e+06
