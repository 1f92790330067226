source flow/config.tcl
set_thread_count $threads
set mode $::env(ICC_MODE)
read_db $build_dir/6_final.odb
read_liberty [cell_lib slow]
foreach lib [macro_libs slow] {
    read_liberty $lib
}
read_spef $build_dir/handoff/${design_name}_slow.spef

# The port budgets are set against the register nearest the clock's mean arrival, which the sign-off helper finds
# on the extracted layout. Writing the constraints back out resolves that choice at the slow corner, so the file
# reads without the helper.
set ::clock_tree_built 1
tee -variable log -quiet [list read_sdc constraints/icc_$mode.sdc]
if {[regexp {(?:WARNING|ERROR)[^\n]*} $log message]} {
    error "constraints: $message"
}
write_sdc -no_timestamp $build_dir/handoff/${design_name}_$mode.sdc
puts "constraints of $mode written"
