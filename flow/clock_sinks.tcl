# A clock pin over the slew limit gets a buffer of its own beside it. Each buffer shortens the branch for
# the others, so the search repeats on what is left. A pin is buffered once only, since the timer can still
# report a buffered memory clock pin at its old slew.
proc buffer_far_clock_sinks {stage limit parasitics} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set count 0
    set buffered {}
    for {set round 0} {$round < 3} {incr round} {
        estimate_parasitics $parasitics
        set far_pins {}
        foreach pin [all_registers -clock_pins] {
            set name [get_full_name $pin]
            if {![dict exists $buffered $name] && [get_property $pin slew_max] > $limit} {
                lappend far_pins $pin
                dict set buffered $name 1
            }
        }
        if {![llength $far_pins]} {
            break
        }
        foreach pin $far_pins {
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
            insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin \
                -buffer_name clkbuf_${stage}_far_$count -net_name clknet_${stage}_far_$count \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
            incr count
        }
    }
    puts "$stage: far clock sinks buffered: $count"
}

proc clock_sinks_below {pin} {
    set sinks {}
    foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==input"] {
        set cell [get_cells -of_objects $load]
        if {[string match sg13g2_buf_* [get_property $cell ref_name]]} {
            lappend sinks {*}[clock_sinks_below [get_pins -of_objects $cell -filter "direction==output"]]
        } else {
            lappend sinks $load
        }
    }
    return $sinks
}

proc mean_late_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# The tree builder balances the branches below the root by its own delay estimate, and left the small
# gated branches up to 0.45 ns late at the slow corner. Each branch is brought to the mean late arrival of
# all the branches' sinks as the timer sees it: a late branch loses delay buffers from the chain that feeds
# it alone, and an early one gets more.
proc balance_clock_branches {branches} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set_propagated_clock [all_clocks]
    set removed 0
    set added 0
    for {set round 0} {$round < 2} {incr round} {
        estimate_parasitics -placement
        sta::worst_slack_cmd max
        set stage_delays {}
        foreach cell [get_cells delaybuf_*] {
            set input [get_pins -of_objects $cell -filter "direction==input"]
            set output [get_pins -of_objects $cell -filter "direction==output"]
            lappend stage_delays [expr {[get_property $output arrival_max_rise] - [get_property $input arrival_max_rise]}]
        }
        set stage_delay [lindex [lsort -real $stage_delays] [expr {[llength $stage_delays] / 2}]]
        set all {}
        set below {}
        foreach cell $branches {
            set sinks [clock_sinks_below [get_pins -of_objects $cell -filter "direction==output"]]
            dict set below [get_full_name $cell] $sinks
            lappend all {*}$sinks
        }
        set target [mean_late_arrival $all]
        set counts {}
        foreach cell $branches {
            set offset [expr {[mean_late_arrival [dict get $below [get_full_name $cell]]] - $target}]
            lappend counts [list $cell [expr {round($offset / $stage_delay)}]]
        }

        # Buffers go in before any is taken out, since insert_buffer after a removal in the database
        # stopped with EST-0104 (inconsistent parasitics state).
        foreach item $counts {
            lassign $item cell count
            set input [get_pins -of_objects $cell -filter "direction==input && (name==A || name==CLK)"]
            lassign [[sta::sta_to_db_pin $input] getAvgXY] found x y
            for {} {$count < 0} {incr count} {
                insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $input \
                    -buffer_name delaybuf_balance_$added -net_name clknet_balance_$added \
                    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
                incr added
            }
        }
        foreach item $counts {
            lassign $item cell count
            set input [get_pins -of_objects $cell -filter "direction==input && (name==A || name==CLK)"]
            set db_input [sta::sta_to_db_pin $input]
            for {} {$count > 0} {incr count -1} {
                set net [$db_input getNet]
                set driver [$net getFirstOutput]
                if {$driver eq "NULL" || [llength [$net getITerms]] != 2 || ![string match delaybuf_* [[$driver getInst] getName]]} {
                    break
                }
                set buffer [$driver getInst]
                set upstream [[$buffer findITerm A] getNet]
                $db_input disconnect
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $net
                $db_input connect $upstream
                incr removed
            }
        }
    }
    puts "clock branches balanced: $removed delay buffers removed, $added added"
}
