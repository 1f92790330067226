source flow/config.tcl
set_thread_count $threads
set corner $::env(ICC_CORNER)
set handoff $build_dir/handoff
file mkdir $handoff

# The DEF is read under the kit's LEFs, so that extraction sees the kit's via resistance rather than the flow's estimate.
read_lefs
read_def $build_dir/6_final.def
read_liberty [cell_lib $corner]
foreach lib [macro_libs $corner] {
    read_liberty $lib
}

# The kit's rules are nominal, so capacitance is spread by 12% for the slow and the fast corner.
set spread [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
adjust_rc -gndc_factor $spread -cc_factor $spread
write_spef $handoff/${design_name}_$corner.spef
read_spef $handoff/${design_name}_$corner.spef

# slack of the functional mode by capture clock
set ::clock_tree_built 1
tee -variable log -quiet {read_sdc constraints/icc_func.sdc}
if {[regexp {(?:WARNING|ERROR)[^\n]*} $log message]} {
    error "constraints: $message"
}
set report [open $build_dir/6_final_slack_$corner.rpt w]
foreach delay {max min} check {setup hold} {
    set worst {}
    set total {}
    foreach path [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
        set clock [get_property $path endpoint_clock]
        set name [expr {$clock eq "" ? "unclocked" : [get_name $clock]}]
        set slack [get_property $path slack]
        dict set total $name [expr {[dict exists $total $name] ? [dict get $total $name] + $slack : $slack}]
    }
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        set clock [get_property $path endpoint_clock]
        set name [expr {$clock eq "" ? "unclocked" : [get_name $clock]}]
        set slack [get_property $path slack]
        if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
            dict set worst $name $slack
        }
    }
    dict for {name slack} $worst {
        set line [format "%s %s %s worst %.3f ns total %.3f ns" $corner $check $name $slack \
            [expr {[dict exists $total $name] ? [dict get $total $name] : 0.0}]]
        puts $line
        puts $report $line
    }
}
close $report
