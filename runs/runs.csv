run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
trial_16x16,synth,,,,,,20617
trial_16x24,synth,,,,,,31933
flow_bringup,5_place,,,,,,
place_full_rtl,5_place,-0.109,-0.289,,,,1232213
cts_standin,4_cts,-5.287,-4740.954,0.056,,,923573
cts_full_origin_buffers,4_cts,-0.175,-1.313,0.035,,,1326544
cts_full_chained_buffers,4_cts,-0.218,-1.828,0.035,,,1326196
cts_full_pin_buffers,4_cts,-0.091,-0.091,0.035,,,1326196
grt_no_repair,5_grt,-0.795,-86.488,-0.723,0,,1326196
place_ci,5_place,-0.128,-0.611,,,,1121668
grt_single_tree,5_grt,-0.478,-9.713,-0.033,0,,
grt_gap_adjustment,5_grt,,,,0,,
grt_two_taps,5_grt,,,,0,,
route_single_tree,6_final,-1.514,-54.821,-0.123,0,0,1346637
cts_three_sections,4_cts,-0.107,-0.320,0.069,,,1255919
grt_three_sections,5_grt,,,,1034,,
grt_three_sections_adjust_05,5_grt,,,,478,,
grt_three_sections_adjust_03,5_grt,,,,40,,
grt_two_taps_repaired,5_grt,-0.059,-0.159,0.049,0,,
place_gap_corridor_capped,5_place,-1.006,-18.966,,,,
place_gap120_west400,5_place,-0.103,-0.361,,,,
grt_gap120_adjust_065,5_grt,,,,1284,,
grt_gap120_adjust_03,5_grt,,,,37,,
cts_corridor80,4_cts,-0.188,-1.795,0.070,,,1885366
grt_corridor80,5_grt,-1.056,-28.614,-0.273,0,,
route_corridor80,6_route,,,,0,0,1891968
eco_corridor80,6_final,-0.646,-20.4,0.041,,0,
signoff_corridor80,6_final,-0.837,-43.02,-0.230,0,0,1271520
make_signoff_clean,6_final,-0.837,-43.02,-0.230,0,0,1271520
cts_gates_at_root,4_cts,0.043,0,0.028,,,
eco_drivers_trial,6_final,-0.518,-24.22,0.025,,0,
closure_place,5_place,-0.307,-2.850,,,,
closure_cts,4_cts,-0.076,-0.076,0.059,,,1896468
closure_grt,5_grt,-0.481,-10.873,0.052,0,,
closure_route_signoff,6_route,-1.120,-41.29,-0.143,0,0,
closure_eco_signoff,6_final,-0.529,-4.542,0.051,0,,
eco_sizing_trial,6_final,0.099,0,0.048,0,,
b0_timing_trial,b0,-2.160,-7.928,0.050,0,,
release_a0,6_final,0.119,0,0.048,0,0,1294140
release_b0,b0,0.062,0,0.049,0,,1294140
b0_antenna_jumpers,b0,0.062,0,0.049,0,,1294140
release_repeat_a0,6_final,0.119,0,0.048,0,0,1294140
b0_jumpers_signoff,b0,0.062,0,0.049,0,0,1294140
b0_antenna_loads,b0,0.076,0,0.048,0,0,1294140
make_signoff_e041653_a0,6_final,0.119,0,0.048,0,0,1294140
make_signoff_e041653_b0,b0,0.062,0,0.049,0,0,1294140
make_signoff_b1cd5ac_a0,6_final,0.119,0,0.048,0,0,1294140
make_signoff_b1cd5ac_b0,b0,0.076,0,0.049,0,0,1294140
clock_plan_375b62b_a0,6_final,0.111,0,0.045,0,0,1291194
clock_plan_e72c257_a0,6_final,0.111,0,0.042,0,0,1291203
clock_plan_e72c257_b0,b0,0.111,0,0.042,0,0,1291203
memory_clock_taps_trial_27450da,6_final,0.013,0,-0.013,0,0,1290768
make_signoff_7aa59e8_a0,6_final,0.111,0,0.042,0,0,1291203
make_signoff_7aa59e8_b0,b0,0.111,0,0.042,0,0,1291203
memory_clock_leaf_nets_trial_9648887,6_final,0.020,0,0.030,0,0,1290069
mended_rtl_7b147b7_w460,5_grt,-1.538,-25.063,0.051,0,,
mended_rtl_w500,5_grt,-0.343,-5.238,0.017,0,,
make_signoff_a83e7e9_a0,6_route,-0.620,-4.829,-0.121,0,0,
make_signoff_a83e7e9_a0,6_final,0.044,0,0.054,0,0,
eco_6d3988a_round1,6_final,-0.178,-0.505,0.039,0,,
make_signoff_4bb464c_a0,6_final,0.052,0,0.046,0,0,
make_signoff_4bb464c_b0,b0,-0.153,-0.249,0.046,0,,
make_signoff_7d003c4_a0,6_final,0.028,0,0.048,0,0,
make_signoff_7d003c4_b0_first,b0,0.024,0,0.051,0,,
make_signoff_a860d40_b0,b0,0.022,0,0.048,0,0,
make_signoff_148d11e_a0,6_final,0.028,0,0.048,0,0,1317430
make_signoff_148d11e_b0,b0,0.022,0,0.048,0,0,1317430
