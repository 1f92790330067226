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

# detailed route on a pinned number of threads
set_thread_count 8
detailed_route -output_drc $build_dir/route_drc.rpt -verbose 1

# Each antenna repair costs another pass of the router, so it repeats only while diodes are added.
for {set round 0} {$round < 3 && [check_antennas -report_file $build_dir/antenna_drt.rpt] > 0} {incr round} {
    if {![repair_antennas sg13g2_antennanp -iterations 1]} {
        break
    }
    detailed_route -output_drc $build_dir/route_drc.rpt -verbose 1
}
check_antennas -report_file $build_dir/antenna_drt.rpt

# Plain fill only: the kit's decap cells break M1.b next to routed Metal1.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose

# global_connect skips dont_touch cells, so the spares are released for it and held again after
set held {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend held $inst
    }
}
global_connect
foreach inst $held {
    $inst setDoNotTouch 1
}

# routed database, which the timing ECO stage takes up
write_db $build_dir/6_route.odb
report_design_area
puts "stage 6_route written"
