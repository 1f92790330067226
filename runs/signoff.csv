name,figure,value
icc,bench_frame_cycles,970
icc,bench_latency_cycles,1285
icc,cell_area_um2,1.31743e+06
icc,core_area_um2,3.50128e+06
icc,die_area_um2,3.58533e+06
icc,excepted_endpoints,12172
icc,exceptions,16
icc,hold_slack_ns,0.047918
icc,max_delays_ns,7
icc,period_ns,7.142
icc,power_mw,110.228
icc,setup_slack_ns,0.028317
icc,synth_cells,80274
icc,timed_endpoints,36071
icc,wire_length_um,5.02946e+06
icc_b0,bench_frame_cycles,970
icc_b0,bench_latency_cycles,1285
icc_b0,cell_area_um2,1.31743e+06
icc_b0,core_area_um2,3.50128e+06
icc_b0,die_area_um2,3.58533e+06
icc_b0,excepted_endpoints,12178
icc_b0,exceptions,16
icc_b0,hold_slack_ns,0.047912
icc_b0,max_delays_ns,7
icc_b0,period_ns,7.142
icc_b0,power_mw,110.24
icc_b0,setup_slack_ns,0.021672
icc_b0,synth_cells,80249
icc_b0,timed_endpoints,36083
icc_b0,wire_length_um,5.04033e+06
