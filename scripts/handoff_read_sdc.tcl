source flow/config.tcl
set mode $::env(ICC_MODE)

# the netlist, the slow parasitics and the mode's constraints as the chip receives them
foreach lib [concat [list [cell_lib slow]] [macro_libs slow]] {
    read_liberty $lib
}
read_verilog $build_dir/handoff/$design_name.v
link_design $design_name
read_spef $build_dir/handoff/${design_name}_slow.spef
sta::redirect_string_begin
read_sdc $build_dir/handoff/${design_name}_$mode.sdc
set log [sta::redirect_string_end]
if {[regexp {(?:Warning|Error)[^\n]*} $log message]} {
    error "constraints of $mode: $message"
}

# worst slack by capture clock
set figures {}
foreach delay {max min} check {setup hold} {
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        set clock [get_name [get_property $path endpoint_clock]]
        set slack [get_property $path slack]
        if {![dict exists $figures "$check $clock"] || $slack < [dict get $figures "$check $clock"]} {
            dict set figures "$check $clock" $slack
        }
    }
}
dict for {key slack} $figures {
    puts [format "%s slow %s worst %.3f ns" $mode $key $slack]
}

# The functional figures must equal those of the extraction run, which read the committed constraints.
if {$mode eq "func"} {
    set handle [open $build_dir/6_final_slack_slow.rpt]
    set misses 0
    foreach line [split [read $handle] "\n"] {
        if {![regexp {^slow (setup|hold) (\S+) worst (\S+) ns} $line -> check clock expected]} {
            continue
        }
        if {![dict exists $figures "$check $clock"]} {
            puts "MISS no $check path to $clock"
            incr misses
        } elseif {abs([dict get $figures "$check $clock"] - $expected) > 0.0015} {
            puts [format "MISS %s %s: %.3f ns, the extraction run had %.3f ns" $check $clock [dict get $figures "$check $clock"] $expected]
            incr misses
        }
    }
    close $handle
    if {$misses} {
        error "constraints of $mode: $misses figures differ"
    }
}
puts "constraints of $mode read back"
