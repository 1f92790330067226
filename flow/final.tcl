source flow/config.tcl
set_thread_count $threads
read_db $build_dir/6_route.odb
read_libraries
set ::clock_tree_built 1
read_constraints

# final database and its views
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build_dir/6_final.v
write_sdc -no_timestamp $build_dir/6_final.sdc
puts "stage 6_final written"
