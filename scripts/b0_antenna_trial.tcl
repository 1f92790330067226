# Trial of the B0 stage's antenna jumpers on a routed B0 database, in a session of its own:
#   ICC_TRIAL_IN=build/b0/6_final.odb ICC_TRIAL_OUT=build/b0_antenna_trial openroad -exit scripts/b0_antenna_trial.tcl
# It reads the nets over the ratio, writes the jumpers into their guides (flow/eco_b0_hops.tcl), routes them
# again and reports the antenna nets and routing violations after.
source flow/config.tcl
source flow/eco_b0_hops.tcl
set_thread_count 3
set out_dir $::env(ICC_TRIAL_OUT)
file mkdir $out_dir
read_db $::env(ICC_TRIAL_IN)
set block [ord::get_db_block]
set antennas [check_antennas -report_file $out_dir/antenna_before.rpt]
set nets [hop_report_nets $out_dir/antenna_before.rpt]
puts "trial: $antennas antenna nets before: [join $nets {, }]"
antenna_hops $block $nets
detailed_route -output_drc $out_dir/route_drc.rpt -verbose 1
set antennas [check_antennas -report_file $out_dir/antenna_after.rpt]
puts "trial: $antennas antenna nets after: [join [hop_report_nets $out_dir/antenna_after.rpt] {, }]"
set handle [open $out_dir/route_drc.rpt]
puts "trial: [regexp -all {violation type} [read $handle]] routing violations"
close $handle
write_db $out_dir/trial.odb
