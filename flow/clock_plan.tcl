# Plans the clock edits of the timing ECO on the routed database, in a session of its own, and writes them to
# build/icc/clock_plan.txt for eco.tcl to apply.
#
# After routing, clk's sinks spread over about 0.7 ns at the slow corner (runs/clock_skew_causes.rst), though the
# trunk's arrivals move by no more than 2 ps from the route stage to the final database. So the edits are judged
# on the arrivals that the route stage's extraction gives, midway between early and late at the slow corner, as
# the project's clock report takes them. The aim is a window of the given width centred on the median sink:
# - a far-sink buffer that drives register clock pins alone is taken out, since the buffers are there for the
#   memories' clock-pin slew and on a flop only add a stage to a small load;
# - a delay buffer of the tree (delaybuf_*), or a repeater of it, is taken out where sinks below it are late, no
#   memory clock pin then falls under the window and no register more than a delay buffer's stage under it;
# - a delay buffer goes in ahead of a tree buffer whose sinks are partly early and none then rises over it;
# - sinks still early get a delay buffer for each group of them on one net;
# each time at the highest buffers that qualify, then the arrivals are predicted again. The effect of an edit is
# taken from the placement estimate, before and after, added to the extracted arrival, since new nets have no
# extracted parasitics. Memory clock pins get no delay: they should arrive at or ahead of the register mean.
#
# usage: ICC_BUILD=... openroad -exit flow/clock_plan.tcl; reads 6_route.odb and parasitics_6_route's slow SPEF
source flow/config.tcl
set_thread_count $threads
set clock_port clk
# The window is 0.1 ns narrower than the specification's 0.3 ns skew budget, since sinks on a late branch with no
# delay buffer to spare stay over it, early memory clock pins under it, and routing the new nets moves them. A stage is the most that one delay buffer was seen to add after routing (0.209 ns at a group of
# registers, 0.158 ns on average, on commit b1cd5ac's layout).
set window 0.20
set trim_cell sg13g2_buf_4
set stage_delay 0.16
set clock_gate sg13g2_slgcp_1
read_db $build_dir/6_route.odb
read_liberty [cell_lib slow]
foreach lib [macro_libs slow] {
    read_liberty $lib
}
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc midway {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
        error "clock plan: no arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}
# the database's name of a pin, with its escapes, which the ECO's session reads back by an exact search
proc db_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}
proc find_pin {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL"} {
        error "clock plan: no pin $name"
    }
    return $pin
}

# register clock pins of the clock, by database name
set sink_pins {}
foreach pin [all_registers -clock_pins -clock $clock_port] {
    dict set sink_pins [db_name [sta::sta_to_db_pin $pin]] $pin
}
proc arrivals {} {
    global sink_pins
    set result {}
    dict for {name pin} $sink_pins {
        dict set result $name [midway $pin]
    }
    return $result
}

# The tree from the port: each buffer or clock gate with the one above it and the sinks below it.
proc is_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}
proc output_net {inst} {
    global clock_gate
    set term [expr {[[$inst getMaster] getName] eq $clock_gate ? "GCLK" : "X"}]
    return [[$inst findITerm $term] getNet]
}
proc walk {net parent} {
    global tree sink_pins clock_gate
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set name [db_name $iterm]
        if {[dict exists $sink_pins $name]} {
            lappend sinks $name
        } elseif {[is_buffer $inst] || ([[$inst getMaster] getName] eq $clock_gate && [[$iterm getMTerm] getName] eq "CLK")} {
            set below [walk [output_net $inst] [$inst getName]]
            dict set tree [$inst getName] [list parent $parent sinks $below input $name]
            lappend sinks {*}$below
        } elseif {[[$inst getMaster] getName] ne $clock_gate} {
            error "clock plan: $name on the clock tree is neither a buffer, a clock gate nor a register clock pin"
        }
    }
    return $sinks
}
proc build_tree {} {
    global tree block clock_port
    set tree {}
    set all [walk [[$block findBTerm $clock_port] getNet] ""]
    return $all
}

# removes a buffer or moves its loads to the net above it
proc take_out {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}
set count 0
proc put_in {names} {
    global plan count trim_cell dbu
    set sum_x 0
    set sum_y 0
    set pins [lmap name $names {find_pin $name}]
    foreach pin $pins {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set x [format %.3f [expr {$sum_x / double([llength $pins]) / $dbu}]]
    set y [format %.3f [expr {$sum_y / double([llength $pins]) / $dbu}]]
    insert_buffer -buffer_cell $trim_cell -load_pins $pins \
        -buffer_name clkbuf_trim_$count -net_name clknet_trim_$count -location [list $x $y]
    puts $plan [concat [list trim $trim_cell $x $y] $names]
    incr count
}

read_spef $build_dir/parasitics_6_route/handoff/${design_name}_slow.spef
set extracted [arrivals]
# A repeater is a buffer of the built tree whose one load is the next buffer: the tree builder sets one every
# 200 um along a long branch. Taking one out moves its load onto the net above, and that net's driver must then
# reach all of its loads with at most 600 um of wire, counted from the driver to each load: a first plan that
# looked at the removed branch alone took three repeaters out below one 4-load buffer, and the slew of that
# buffer's 2 mm net made its fourth branch 0.12 ns later after routing than the placement estimate had said.
set max_net_span 600
proc is_repeater {inst} {
    global dbu max_net_span
    set name [$inst getName]
    if {![string match clkbuf_* $name] || [string match clkbuf_trim_* $name] || [string match clkbuf_*_far_* $name]
        || ![is_buffer $inst]} {
        return 0
    }
    set loads {}
    foreach iterm [[output_net $inst] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
        return 0
    }
    set input [$inst findITerm A]
    set driver ""
    set others {}
    foreach iterm [[$input getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal] && [$iterm getInst] ne $inst} {
            lappend others $iterm
        }
    }
    if {$driver eq ""} {
        return 0
    }
    lassign [$driver getAvgXY] found x0 y0
    set span 0
    foreach iterm [concat $others $loads] {
        lassign [$iterm getAvgXY] found x1 y1
        set span [expr {$span + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    return [expr {$span <= $max_net_span * $dbu}]
}

# the cell delay of each delay buffer and repeater, which taking it out saves
set saves {}
set repeaters 0
foreach inst [$block getInsts] {
    if {[string match delaybuf_* [$inst getName]] || [is_repeater $inst]} {
        if {![string match delaybuf_* [$inst getName]]} {
            incr repeaters
        }
        set name [$inst getName]
        dict set saves $name [expr {[midway [find_pin $name/X]] - [midway [find_pin $name/A]]}]
    }
}
estimate_parasitics -placement
set estimated [arrivals]
proc predicted {} {
    global extracted estimated
    estimate_parasitics -placement
    set result {}
    dict for {name now} [arrivals] {
        dict set result $name [expr {[dict get $extracted $name] + $now - [dict get $estimated $name]}]
    }
    return $result
}
proc spread {values} {
    set sorted [lsort -real [dict values $values]]
    return [list [lindex $sorted 0] [lindex $sorted end] [lindex $sorted [expr {[llength $sorted] / 2}]]]
}
proc range_of {now names} {
    set values [lmap name $names {dict get $now $name}]
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
proc is_macro_pin {name} {
    global sink_pins
    return [string match RM_IHPSG13_* [get_property [get_cells -of_objects [dict get $sink_pins $name]] ref_name]]
}

set plan [open $build_dir/clock_plan.txt w]
lassign [spread $extracted] first last
puts [format "clock plan: %s extracted %.3f to %.3f ns, skew %.3f ns; %d repeaters that may be taken out" $clock_port $first $last \
    [expr {$last - $first}] $repeaters]

# far-sink buffers on register clock pins alone
set bypassed 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_*_far_* [$inst getName]]} {
        continue
    }
    set flops_only 1
    foreach iterm [[output_net $inst] getITerms] {
        if {[$iterm isInputSignal] && [string match RM_IHPSG13_* [[[$iterm getInst] getMaster] getName]]} {
            set flops_only 0
        }
    }
    if {$flops_only} {
        puts $plan "bypass [$inst getName]"
        take_out $inst
        incr bypassed
    }
}
set now [predicted]
lassign [spread $now] first last median
set low [expr {$median - $window / 2.0}]
set high [expr {$median + $window / 2.0}]
puts [format "clock plan: %d far-sink buffers on flops taken out, predicted %.3f to %.3f ns, median %.3f; window %.3f to %.3f ns" \
    $bypassed $first $last $median $low $high]

# the highest of a set of tree nodes: those with no other of the set above them
proc highest {candidates} {
    global tree
    set result {}
    foreach name $candidates {
        set above [dict get $tree $name parent]
        set covered 0
        while {$above ne ""} {
            if {$above in $candidates} {
                set covered 1
                break
            }
            set above [dict get $tree $above parent]
        }
        if {!$covered} {
            lappend result $name
        }
    }
    return $result
}

set removed 0
set added 0
for {set round 0} {$round < 8} {incr round} {
    build_tree
    set out {}
    set ahead {}
    dict for {name node} $tree {
        set sinks [dict get $node sinks]
        if {![llength $sinks]} {
            continue
        }
        lassign [range_of $now $sinks] lo hi
        # A register that falls under the window gets a delay buffer in the sink round, which lifts it by a stage;
        # a memory clock pin gets none, so it must stay in the window.
        set flops [lsearch -all -inline -not -glob $sinks *u_macro/*]
        set macros [lsearch -all -inline -glob $sinks *u_macro/*]
        set floor_ok 1
        if {[dict exists $saves $name]} {
            set save [dict get $saves $name]
            if {[llength $flops] && [lindex [range_of $now $flops] 0] - $save < $low - $stage_delay} {
                set floor_ok 0
            }
            if {[llength $macros] && [lindex [range_of $now $macros] 0] - $save < $low} {
                set floor_ok 0
            }
        }
        if {[dict exists $saves $name] && $hi > $high && $floor_ok
            && ([string match delaybuf_* $name] || [is_repeater [$block findInst $name]])} {
            set fanout [llength [[[[$block findInst $name] findITerm A] getNet] getITerms]]
            set loads [llength [[output_net [$block findInst $name]] getITerms]]
            if {$fanout + $loads - 3 <= 8} {
                lappend out $name
            }
        }
        if {$lo < $low && $hi + $stage_delay <= $high && [is_buffer [$block findInst $name]]
            && ![llength [lsearch -all -inline -glob $sinks *u_macro/*]]} {
            lappend ahead $name
        }
    }
    set out [highest $out]
    set ahead [highest $ahead]
    if {[llength $out] || [llength $ahead]} {
        foreach name $out {
            # a repeater whose net above took another load in this round may no longer qualify
            if {![string match delaybuf_* $name] && ![is_repeater [$block findInst $name]]} {
                continue
            }
            puts $plan "bypass $name"
            take_out [$block findInst $name]
            incr removed
        }
        # the resizer stops on nets that the database changed behind its estimate
        estimate_parasitics -placement
        foreach name $ahead {
            put_in [list [dict get $tree $name input]]
            incr added
        }
        set kind "tree"
    } else {
        # sinks still early, a buffer for each group of them on one net
        set early {}
        dict for {name value} $now {
            if {$value < $low && ![is_macro_pin $name]} {
                dict lappend early [[[sta::sta_to_db_pin [dict get $sink_pins $name]] getNet] getName] $name
            }
        }
        if {![dict size $early]} {
            break
        }
        dict for {net names} $early {
            put_in $names
            incr added
        }
        set kind "sink"
    }
    set now [predicted]
    lassign [spread $now] first last
    puts [format "clock plan: round %d (%s), %d delay buffers out and %d in, predicted %.3f to %.3f ns, skew %.3f ns" \
        $round $kind $removed $added $first $last [expr {$last - $first}]]
}
close $plan
set order [lsort -real -stride 2 -index 1 $now]
foreach {name value} [concat [lrange $order 0 5] [lrange $order end-5 end]] {
    puts [format "clock plan: predicted %.3f ns at %s" $value $name]
}
set under 0
set over 0
dict for {name value} $now {
    if {$value < $low} {
        incr under
    } elseif {$value > $high} {
        incr over
    }
}
puts "clock plan: [expr {$bypassed + $removed}] buffers out and $added in, $under sinks left under the window and $over over it"
