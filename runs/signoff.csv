name,figure,value
icc,bench_frame_cycles,970
icc,bench_latency_cycles,1285
icc,cell_area_um2,1.27152e+06
icc,core_area_um2,3.46291e+06
icc,die_area_um2,3.54649e+06
icc,excepted_endpoints,12156
icc,exceptions,16
icc,hold_slack_ns,-0.229992
icc,max_delays_ns,7
icc,period_ns,7.142
icc,power_mw,111.951
icc,setup_slack_ns,-0.836639
icc,synth_cells,81286
icc,timed_endpoints,35856
icc,wire_length_um,4.6956e+06
