source flow/config.tcl
set_thread_count $threads
set mode $::env(ICC_MODE)
set stage $::env(ICC_STAGE)
read_db $build_dir/$stage.odb
read_libraries
tee -variable log -quiet [list read_sdc constraints/icc_$mode.sdc]
if {[regexp {(?:WARNING|ERROR)[^\n]*} $log message]} {
    error "constraints: $message"
}
source $platform_dir/setRC.tcl
calibrate_wire_rc
estimate_parasitics -placement

# worst paths by group, with their start, end and number of cells
set report [open $build_dir/${stage}_$mode.rpt w]
puts $report [format "%-6s %-6s %-60s %-60s %8s %6s" from to startpoint endpoint slack cells]
foreach path [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -corner slow] {
    set cells 0
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
            incr cells
        }
    }
    set clocks {}
    foreach side {startpoint_clock endpoint_clock} {
        set clock [get_property $path $side]
        lappend clocks [expr {$clock eq "" || $clock eq "NULL" ? "-" : [get_name $clock]}]
    }
    puts $report [format "%-6s %-6s %-60s %-60s %8.3f %6d" {*}$clocks \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
        [get_property $path slack] $cells]
}
close $report

# worst setup slack by capture clock
set worst {}
foreach path [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 -corner slow] {
    set clock [get_property $path endpoint_clock]
    set name [expr {$clock eq "" || $clock eq "NULL" ? "unclocked" : [get_name $clock]}]
    set slack [get_property $path slack]
    if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
        dict set worst $name $slack
    }
}
dict for {name slack} $worst {
    puts [format "%s %s worst setup slack %.3f" $mode $name $slack]
}
report_tns -digits 3
report_worst_slack -max -digits 3
