# Plans the clock edits of the timing ECO on the routed database, in a session of its own, and writes them to
# build/icc/clock_plan.txt for eco.tcl to apply.
#
# After routing, clk's sinks spread over about 0.7 ns at the slow corner (runs/clock_skew_causes.rst), though the
# trunk's arrivals move by no more than 2 ps from the route stage to the final database. So the edits are judged
# on the arrivals that the route stage's extraction gives, midway between early and late at the slow corner, as
# the project's clock report takes them. The aim is a window of the given width centred on the median sink:
# - a far-sink buffer that drives register clock pins alone is taken out, since the buffers are there for the
#   memories' clock-pin slew and on a flop only add a stage to a small load;
# - a delay buffer of the tree (delaybuf_*) is taken out where sinks below it are late and none then falls under
#   the window;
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
# the input pins of the tree's buffers, for the memory clock pins' nets below
build_tree
set buffer_inputs {}
dict for {name node} $tree {
    if {[is_buffer [$block findInst $name]]} {
        dict set buffer_inputs $name/A [find_pin $name/A]
    }
}
proc input_arrivals {} {
    global buffer_inputs
    set result {}
    dict for {name pin} $buffer_inputs {
        dict set result $name [midway $pin]
    }
    return $result
}
set extracted_inputs [input_arrivals]
# the cell delay of each delay buffer, which taking it out saves
set saves {}
foreach inst [$block getInsts] {
    if {[string match delaybuf_* [$inst getName]]} {
        set name [$inst getName]
        dict set saves $name [expr {[midway [find_pin $name/X]] - [midway [find_pin $name/A]]}]
    }
}
estimate_parasitics -placement
set estimated [arrivals]
set estimated_inputs [input_arrivals]
proc predicted {} {
    global extracted estimated last_estimate
    estimate_parasitics -placement
    set result {}
    set last_estimate [arrivals]
    dict for {name now} $last_estimate {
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
puts [format "clock plan: %s extracted %.3f to %.3f ns, skew %.3f ns" $clock_port $first $last [expr {$last - $first}]]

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
        if {[dict exists $saves $name] && $hi > $high && $lo - [dict get $saves $name] >= $low} {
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
# Memory clock pins onto register leaf nets, once the registers are balanced. The tree builder gives the memories a tree of their own, behind a
# chain of delay buffers and far-sink buffers, whose pins arrive up to 0.125 ns after the register mean at the
# slow corner. A memory clock pin loads its net like a flop (3.8 fF), so each moves to the nearest leaf net of
# the free-running tree whose registers are predicted inside the window, and ahead of the register mean by the
# given margin, with room for one more load under the fanout limit. The memory tree that then drives nothing is
# taken out. A moved pin's prediction starts from its new net's registers as predicted, and adds the estimated
# difference between the pin and them; the long wires of the memory tree, which the
# estimate reads slower than routed, no longer enter it.
proc register_mean {now} {
    set registers {}
    dict for {name value} $now {
        if {![is_macro_pin $name]} {
            lappend registers $value
        }
    }
    return [expr {[tcl::mathop::+ {*}$registers] / double([llength $registers])}]
}
proc is_gated {name} {
    global tree block clock_gate
    while {$name ne ""} {
        if {[[[$block findInst $name] getMaster] getName] eq $clock_gate} {
            return 1
        }
        set name [dict get $tree $name parent]
    }
    return 0
}
proc pin_xy {name} {
    global sink_pins
    lassign [[sta::sta_to_db_pin [dict get $sink_pins $name]] getAvgXY] found x y
    return [list $x $y]
}
proc mean_of {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
set memory_margin 0.03
# the lowest a memory clock pin may go: the specification's skew of 0.3 ns under the latest register, less 0.05 ns
# that routing the new wires may move it
set memory_skew 0.25
set memory_reach 200.0
set fanout_limit 8
build_tree
set mean [register_mean $now]
lassign [spread [dict filter $now script {name value} {expr {![is_macro_pin $name]}}]] register_first register_last
set memory_low [expr {$register_last - $memory_skew}]
set memory_high [expr {$mean - $memory_margin}]
# candidate nets: the output net of a buffer of the free-running tree, with the registers and tree buffers that
# it drives as the reference for the arrival there; the current estimate is the last prediction's
set now_inputs {}
set estimate_inputs {}
dict for {name pin} $buffer_inputs {
    if {[$block findInst [lindex [split $name /] 0]] ne "NULL"} {
        set value [midway $pin]
        dict set estimate_inputs $name $value
        dict set now_inputs $name [expr {[dict get $extracted_inputs $name] + $value - [dict get $estimated_inputs $name]}]
    }
}
set leaves {}
dict for {name node} $tree {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![is_buffer $inst] || [is_gated $name]
        || [llength [lsearch -all -inline -glob [dict get $node sinks] *u_macro/*]]} {
        continue
    }
    set net [output_net $inst]
    set points [list [lrange [$inst getLocation] 0 1]]
    set predicted_loads {}
    set estimated_loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set load [db_name $iterm]
        if {[dict exists $sink_pins $load] && ![is_macro_pin $load]} {
            lappend predicted_loads [dict get $now $load]
            lappend estimated_loads [dict get $last_estimate $load]
        } elseif {[dict exists $now_inputs $load]} {
            lappend predicted_loads [dict get $now_inputs $load]
            lappend estimated_loads [dict get $estimate_inputs $load]
        } else {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        lappend points [list $x $y]
    }
    if {![llength $predicted_loads]} {
        continue
    }
    dict set leaves [$net getName] [list net $net points $points \
        arrival [mean_of $predicted_loads] estimate [mean_of $estimated_loads]]
}
set moved 0
set unmoved {}
dict for {name pin} $sink_pins {
    if {![is_macro_pin $name]} {
        continue
    }
    lassign [pin_xy $name] px py
    set best ""
    set best_distance 0
    dict for {leaf info} $leaves {
        set arrival [dict get $info arrival]
        set net [dict get $info net]
        if {$arrival < $memory_low || $arrival > $memory_high || [llength [$net getITerms]] - 1 >= $fanout_limit} {
            continue
        }
        set distance ""
        foreach point [dict get $info points] {
            lassign $point x y
            set d [expr {(abs($x - $px) + abs($y - $py)) / double($dbu)}]
            if {$distance eq "" || $d < $distance} {
                set distance $d
            }
        }
        if {$distance <= $memory_reach && ($best eq "" || $distance < $best_distance)} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        lappend unmoved $name
        continue
    }
    dict set extracted $name [dict get $leaves $best arrival]
    dict set estimated $name [dict get $leaves $best estimate]
    set iterm [sta::sta_to_db_pin $pin]
    $iterm disconnect
    $iterm connect [dict get $leaves $best net]
    puts $plan [list move $name $best]
    puts [format "clock plan: memory clock pin %s to %s, %.0f um away, its loads predicted at %.3f ns" \
        $name $best $best_distance [dict get $leaves $best arrival]]
    incr moved
}
# the memory tree that drives nothing now, from its ends up
set dead 0
while 1 {
    set found ""
    dict for {name node} $tree {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [is_buffer $inst]} {
            set loads 0
            foreach iterm [[output_net $inst] getITerms] {
                if {[$iterm isInputSignal]} {
                    incr loads
                }
            }
            if {!$loads} {
                set found $name
                break
            }
        }
    }
    if {$found eq ""} {
        break
    }
    puts $plan "bypass $found"
    take_out [$block findInst $found]
    dict unset tree $found
    incr dead
}
set now [predicted]
# memory clock pins left on their own tree: the delay buffers above them come out while they are all after the
# register mean less the margin and none then falls under the lowest place allowed
set chain 0
while 1 {
    build_tree
    set out {}
    dict for {name node} $tree {
        set sinks [dict get $node sinks]
        if {![dict exists $saves $name] || ![llength $sinks] || [llength [lsearch -all -inline -not -glob $sinks *u_macro/*]]} {
            continue
        }
        lassign [range_of $now $sinks] lo hi
        if {$lo > $memory_high && $lo - [dict get $saves $name] >= $memory_low} {
            lappend out $name
        }
    }
    set out [highest $out]
    if {![llength $out]} {
        break
    }
    foreach name [lrange $out 0 0] {
        puts $plan "bypass $name"
        take_out [$block findInst $name]
        incr chain
    }
    set now [predicted]
}
incr dead $chain
puts "clock plan: $chain delay buffers above the memory clock pins left on their tree taken out"
puts [format "clock plan: %d memory clock pins moved onto register leaf nets (window %.3f to %.3f ns), %d left, %d buffers of their tree taken out" \
    $moved $memory_low $memory_high [llength $unmoved] $dead]
foreach name $unmoved {
    puts "clock plan: memory clock pin $name has no leaf net in reach"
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
puts "clock plan: [expr {$bypassed + $dead + $removed}] buffers out and $added in, $under sinks left under the window and $over over it"
set mean [register_mean $now]
dict for {name value} $now {
    if {[is_macro_pin $name]} {
        puts [format "clock plan: memory clock pin %s predicted %.3f ns, %+.3f from the register mean" $name $value [expr {$value - $mean}]]
    }
}
