source flow/config.tcl
set_thread_count $threads
read_db $build_dir/4_cts.odb
read_libraries
set ::clock_tree_built 1
read_constraints
check_constrained
# static in both sign-off modes, as in the clock tree stage
set_false_path -from [get_ports {test_mode scan_en}]
set_max_fanout 8 [current_design]
set_dont_use $dont_use_cells

# Signals stay on Metal2 to Metal5, and Metal1 is reached only for pin access.
# Heavier adjustments on Metal2 and Metal3 (0.65 and 0.5) overflowed at both ends of the overlap buffer,
# where the register file's read nets run along the corridor, while 0.3 left 37 overflows there on a 50 um corridor.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1

# global route, stopping on any overflow
pin_access
if {[catch {global_route -congestion_iterations 50 -congestion_report_file $build_dir/congestion.rpt -verbose} message]} {
    write_db $build_dir/5_grt_failed.odb
    error "global route: $message"
}

# repair on global-route parasitics, then route the changed nets again
hold_spare_flops 1
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement

# Clock wires that detour around the memories add slew and latency that the tree stage could not see.
# The buffers go in after a legalization, since inserting them before the placer is set up stops the tool.
hold_spare_flops 0
source flow/clock_sinks.tcl
buffer_far_clock_sinks grt 0.15 -global_routing
detailed_placement
hold_spare_flops 1
global_route -end_incremental -congestion_report_file $build_dir/congestion_repair_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.0 -sequence "unbuffer,sizeup,swap,buffer,clone,split"
repair_design
hold_spare_flops 0
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/congestion_repair_timing.rpt

# antennas
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $build_dir/antenna_grt.rpt

# timing before the detailed router
estimate_parasitics -global_routing
report_tns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
stage_done 5_grt
