# Control trial for the B0 antenna loads: reads a B0 database after the jumper round (build/b0/6_final.odb of a
# run before the loads), routes the two nets that the jumpers left over the ratio again from a fresh global
# route without loads, and reports their antenna ratios. Run from the project's root in a build that holds such
# a database: openroad -exit scripts/b0_antenna_control.tcl (reports in $ICC_TRIAL_OUT, default build/trial).
source flow/config.tcl
source flow/eco_b0_netlist.tcl
set_thread_count 3
read_db build/b0/6_final.odb
set block [ord::get_db_block]
set out [expr {[info exists ::env(ICC_TRIAL_OUT)] ? $::env(ICC_TRIAL_OUT) : "build/trial"}]
file mkdir $out
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
global_route -start_incremental
# the same two nets routed again from a fresh global route, without loads: each pin over the ratio is
# disconnected and connected again, which marks its net for the incremental global route
foreach {net_name pin} {spare_8_8_flop_scan spare_8_4_nand2_0/B b0_skipped_q_n spare_6_8_nor2_0/A} {
    set net [$block findNet $net_name]
    lassign [split $pin /] inst_name term
    set inst [$block findInst $inst_name]
    clear_dont_touch $inst
    $net setDoNotTouch 0
    set iterm [$inst findITerm $term]
    $iterm disconnect
    $iterm connect $net
    odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental
detailed_route -output_drc $out/control_drc.rpt -verbose 1
set n [check_antennas -report_file $out/control.rpt]
puts "control: $n antenna nets after"
foreach n {spare_8_8_flop_scan b0_skipped_q_n} {
  check_antennas -net $n -verbose -report_file $out/control_$n.rpt
}
