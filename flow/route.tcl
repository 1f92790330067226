source flow/config.tcl
read_db $build_dir/5_grt.odb
read_libraries
set ::clock_tree_built 1
read_constraints
set_false_path -from [get_ports {test_mode scan_en}]
set_dont_use $dont_use_cells

# detailed route on a pinned number of threads
set_thread_count 8

# Access points are found again on the placement that the router sees. Those found before global routing went
# stale during the repairs: on the first layout of the mended RTL two tie cells kept the access points of the
# other row orientation, and the router stopped on DRT-0206 with a wire beside each of their pins.
pin_access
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
