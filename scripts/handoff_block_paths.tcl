source flow/config.tcl
set_thread_count $threads
set corner $::env(ICC_CORNER)
file mkdir $build_dir/handoff_check

# the routed block with its extracted parasitics, under the boundary conditions of the model comparison
read_db $build_dir/6_final.odb
read_liberty [cell_lib $corner]
foreach lib [macro_libs $corner] {
    read_liberty $lib
}
read_spef $build_dir/handoff/${design_name}_$corner.spef
source scripts/handoff_boundary.tcl

set handle [open $build_dir/handoff_check/block_$corner.txt w]
dict for {key slack} [boundary_figures] {
    puts $handle [format "%s %.4f" $key $slack]
}
close $handle
puts "boundary paths of the $corner block written"
