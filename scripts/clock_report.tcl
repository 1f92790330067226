source flow/config.tcl
set_thread_count $threads
set stage $::env(ICC_STAGE)
set corner [expr {[info exists ::env(ICC_CORNER)] ? $::env(ICC_CORNER) : "typ"}]
read_db $build_dir/$stage.odb

# one corner per session, so that no arrival mixes corners
read_liberty [cell_lib $corner]
foreach lib [macro_libs $corner] {
    read_liberty $lib
}
set ::clock_tree_built 1
read_constraints

# extracted parasitics where the final views have them
set spef $build_dir/handoff/${design_name}_$corner.spef
if {$stage eq "6_final" && [file exists $spef]} {
    read_spef $spef
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# Insertion delay is taken midway between the early and the late arrival, so the derates do not count as skew.
set slew_limit 0.15
set misses 0
set macro_misses 0
set budget_misses {}
set report [open $build_dir/${stage}_clocks_$corner.rpt w]
foreach clock {clk hclk} {
    set arrivals {}
    set worst_slew 0.0
    set worst_pin ""
    set worst_macro_slew 0.0
    set sinks 0
    set macro_sinks 0
    foreach pin [all_registers -clock_pins -clock $clock] {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq ""} {
            continue
        }
        set arrival [expr {($early + $late) / 2.0}]
        lappend arrivals $arrival
        set slew [get_property $pin slew_max]
        set name [get_full_name $pin]
        if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
            incr macro_sinks
            lappend macro_arrivals($clock) $arrival
            set worst_macro_slew [expr {max($worst_macro_slew, $slew)}]
            if {$slew > $slew_limit} {
                incr macro_misses
            }
        }
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin $name
        }
        if {$slew > $slew_limit} {
            incr misses
            if {$misses <= 20} {
                puts $report [format "slew %.3f ns at %s" $slew $name]
            }
        }
        incr sinks
    }
    if {$sinks == 0} {
        puts $report "$clock reaches no register"
        incr misses
        continue
    }
    set sorted [lsort -real $arrivals]
    set first [lindex $sorted 0]
    set last [lindex $sorted end]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / double($sinks)}]
    set line [format "%-5s %-4s sinks %5d (macros %2d) insertion min %.3f mean %.3f max %.3f ns skew %.3f ns slew max %.3f ns (macros %.3f ns) at %s" \
        $clock $corner $sinks $macro_sinks $first $mean $last [expr {$last - $first}] $worst_slew $worst_macro_slew $worst_pin]
    puts $line
    puts $report $line
    if {[info exists macro_arrivals($clock)]} {
        set offsets [lsort -real [lmap arrival $macro_arrivals($clock) {expr {$arrival - $mean}}]]
        set line [format "%-5s %-4s memory clock pins %+.3f to %+.3f ns from the mean" $clock $corner [lindex $offsets 0] [lindex $offsets end]]
        puts $line
        puts $report $line
    }
    set budget [dict get $clock_budgets $clock]
    if {$last - $first > [dict get $budget skew]} {
        lappend budget_misses [format "%s skew %.3f ns over %.3f" $clock [expr {$last - $first}] [dict get $budget skew]]
    }
    if {$last > [dict get $budget insertion]} {
        lappend budget_misses [format "%s insertion %.3f ns over %.3f" $clock $last [dict get $budget insertion]]
    }
}
foreach miss $budget_misses {
    puts "MISS $miss at $corner"
    puts $report "MISS $miss"
}
close $report

# the slew limit binds at the typical corner, and at the memories at every corner
if {$corner eq "typ" && $misses} {
    error "$misses clock pins over $slew_limit ns of slew at $corner"
}
if {$macro_misses} {
    error "$macro_misses memory clock pins over $slew_limit ns of slew at $corner"
}
if {[llength $budget_misses]} {
    error "clock budget missed at $corner: [join $budget_misses {; }]"
}
