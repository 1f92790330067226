source flow/config.tcl
set_thread_count $threads
set corner $::env(ICC_CORNER)
set handoff $build_dir/handoff

# A session holds one corner, since with several loaded a view takes the slow corner's clock-to-output.
read_lefs
read_def $build_dir/6_final.def
read_liberty [cell_lib $corner]
foreach lib [macro_libs $corner] {
    read_liberty $lib
}
read_spef $handoff/${design_name}_$corner.spef

# The models are timed without the SDC's driving cells and output loads, which would be counted into every arc
# and then again at the chip.
set handle [open constraints/icc_func.sdc]
set constraints [read $handle]
close $handle
set model_sdc $handoff/${design_name}_model.sdc
set handle [open $model_sdc w]
foreach line [split $constraints "\n"] {
    if {![string match "set_driving_cell *" [string trim $line]] && ![string match "set_load *" [string trim $line]]} {
        puts $handle $line
    }
}
close $handle
set ::clock_tree_built 1
read_sdc $model_sdc
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design_name}_$corner -cell_name $design_name $handoff/${design_name}_$corner.lib

puts "timing view of $corner written"
