source flow/config.tcl
set_thread_count $threads
read_db $build_dir/6_route.odb
read_libraries
set block [ord::get_db_block]

# Extraction rewrites the stored wires of its session, dropping the router's patches and reordering the paths
# in a way that the detailed router misreads. The flow's extraction therefore runs in sessions of its own, on the
# stage's DEF linked under the name that it reads.
proc extract_stage {stage} {
    global build_dir
    set folder $build_dir/parasitics_$stage
    file mkdir $folder
    file delete $folder/6_final.def
    file link -symbolic $folder/6_final.def [file normalize $build_dir/$stage.def]
    foreach corner {slow fast} {
        exec env ICC_BUILD=$folder ICC_CORNER=$corner openroad -no_init -no_splash -exit \
            -log $folder/extract_$corner.log flow/extract.tcl >@ stdout 2>@ stderr
        read_spef -corner $corner $folder/handoff/icc_$corner.spef
    }
}

proc report_corners {name} {
    foreach corner {slow fast} {
        foreach check {setup hold} delay {-max -min} {
            puts [format "%s %s %s worst %.3f ns total %.3f ns" $name $corner $check \
                [worst_slack -corner $corner $delay] [total_negative_slack -corner $corner $delay]]
        }
    }
}

extract_stage 6_route

set ::clock_tree_built 1
read_constraints
check_constrained
# static in both sign-off modes, as in the clock tree stage
set_false_path -from [get_ports {test_mode scan_en}]
set_max_fanout 8 [current_design]
set_dont_use $dont_use_cells
report_corners route
report_check_types -max_slew -max_capacitance -max_fanout -violators

# The clock edits that flow/clock_plan.tcl plans on the route stage's extracted arrivals, in a session of its own,
# since it times the slow corner alone and replaces the parasitics with the placement estimate. Delay buffers go
# in ahead of the pins that the plan names, then each buffer taken out moves its loads to the net above it; the
# tree that results is the plan's in either order, and the resizer inserts only before the database's own edits,
# which it would otherwise stop on (EST-0104).
proc apply_clock_plan {} {
    global build_dir
    exec env ICC_BUILD=$build_dir openroad -no_init -no_splash -exit -log $build_dir/clock_plan.log \
        flow/clock_plan.tcl >@ stdout 2>@ stderr
    set block [ord::get_db_block]
    set handle [open $build_dir/clock_plan.txt]
    set lines [split [string trim [read $handle]] "\n"]
    close $handle
    set added 0
    foreach line $lines {
        switch -- [lindex $line 0] {
            bypass {}
            trim {
                set pins {}
                foreach name [lrange $line 4 end] {
                    set pin [sta::find_pin $name]
                    if {$pin eq "" || $pin eq "NULL"} {
                        error "clock plan: no pin $name"
                    }
                    lappend pins $pin
                }
                insert_buffer -buffer_cell [lindex $line 1] -load_pins $pins -buffer_name clkbuf_trim_$added \
                    -net_name clknet_trim_$added -location [lrange $line 2 3]
                incr added
            }
            default {
                error "clock plan: unread line: $line"
            }
        }
    }
    set removed 0
    foreach line $lines {
        if {[lindex $line 0] ne "bypass"} {
            continue
        }
        set inst [$block findInst [lindex $line 1]]
        if {$inst eq "NULL"} {
            error "clock plan: no cell [lindex $line 1]"
        }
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
        incr removed
    }
    puts "clk plan applied: $removed buffers taken out, $added delay buffers put in"
}

# placement and pins before a repair
proc cell_state {inst} {
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc record_layout {} {
    global block placed pins
    set placed {}
    foreach inst [$block getInsts] {
        dict set placed [$inst getName] [cell_state $inst]
    }
    set pins {}
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            set terms {}
            foreach iterm [$net getITerms] {
                lappend terms [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            }
            dict set pins [$net getName] [lsort $terms]
        }
    }
}

# routing layers and capacity as in the route stage
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1

# A memory output is held to 90% of its 64 fF limit at the slow corner. Its net can only be mended by a buffer
# after the memory, and a miss that first shows in the last round's extraction stays in the layout: on 4bb464c
# u_ovl.u_buffer.u_macro/A_DOUT[9] read 64.68 fF after the third round, and B0's metal change raised it to 67.84 fF.
set macro_cap_limit 0.064e-12
set macro_cap_margin 0.9
proc macro_cap_misses {} {
    global block macro_cap_limit macro_cap_margin
    set scene [sta::find_scene slow]
    set limit [expr {$macro_cap_limit * $macro_cap_margin}]
    set misses {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction==output"] {
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} {
                continue
            }
            set cap [$net capacitance $scene max]
            if {$cap > $limit} {
                lappend misses [list capacitance [get_full_name $pin] [format %.4f [expr {$limit * 1e12}]] \
                    [format %.4f [expr {$cap * 1e12}]]]
            }
        }
    }
    return $misses
}

# pins over a slew or capacitance limit at any corner, with the limit and the value
# The violator list leaves out a capacitance miss of under 1 fF (u_bin.u_coef.u_macro/A_DOUT[23], 64.7 fF against
# 64 fF), which the report of the worst pin shows, so that report is read as well.
proc electrical_misses {} {
    tee -variable log -quiet {report_check_types -max_slew -max_capacitance -violators -no_line_splits -digits 4}
    tee -variable worst -quiet {report_check_types -max_slew -max_capacitance -no_line_splits -digits 4}
    append log "\n" $worst
    set misses {}
    set kind ""
    foreach line [split $log "\n"] {
        if {[regexp {^max (slew|capacitance|fanout)} $line -> section]} {
            set kind $section
        } elseif {$kind ne "fanout"
                  && [regexp {^(\S+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+[-0-9.e]+ \(VIOLATED\)} $line -> pin limit value]} {
            if {[list $kind $pin $limit $value] ni $misses} {
                lappend misses [list $kind $pin $limit $value]
            }
        }
    }
    return [concat $misses [macro_cap_misses]]
}

# A stage on a failing path whose output slew is over the limit at slow loses most of its delay to its own load.
# Its driver gets the next larger cell of its own function that covers the slew. Buffers are not inserted here,
# since a new net has no extracted load and read up to 0.3 ns better than it routed.
proc size_path_drivers {slew_limit slack_target} {
    global dont_use_cells
    set ends [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
        -slack_max $slack_target -corner slow]
    set drivers {}
    foreach end $ends {
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} {
                continue
            }
            set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            set name [get_full_name $pin]
            if {$slew > $slew_limit && (![dict exists $drivers $name] || [dict get $drivers $name] < $slew)} {
                dict set drivers $name $slew
            }
        }
    }
    set sized 0
    dict for {name slew} $drivers {
        set pin [get_pins $name]
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst isDoNotTouch] || [string match spare_* [$inst getName]]
            || [[sta::sta_to_db_net [get_nets -of_objects $pin]] getSigType] eq "CLOCK"
            || ![regexp {^(.+)_(\d+)$} [$master getName] -> family size]} {
            continue
        }
        set sizes {}
        foreach cell [get_lib_cells -quiet ${family}_*] {
            set cell_name [get_name $cell]
            if {[regexp "^${family}_(\\d+)\$" $cell_name -> other] && $cell_name ni $dont_use_cells && $other > $size} {
                lappend sizes $other
            }
        }
        set choice ""
        foreach other [lsort -integer -unique $sizes] {
            set choice ${family}_$other
            if {$other >= 2.0 * $size * $slew / $slew_limit} {
                break
            }
        }
        if {$choice ne ""} {
            replace_cell [$inst getName] $choice
            incr sized
        }
    }
    puts [format "eco: %d endpoints under %.2f ns, %d drivers over %.2f ns of slew, %d sized up" \
        [llength $ends] $slack_target [dict size $drivers] $slew_limit $sized]
    return $sized
}

proc size_paths {} {
    for {set round 0} {$round < 4} {incr round} {
        if {[size_path_drivers 0.3 0.1] == 0} {
            break
        }
    }
}

# A driver over its limit gets a stronger cell of its own function, sized for the load with 40% to spare, or else
# a buffer beside it that takes the whole net: a memory output, a spare, or a cell without a larger size.
proc repair_electrical {} {
    global block dont_use_cells
    set micron [$block getDbUnitsPerMicron]
    set seen {}
    set mended 0
    foreach miss [electrical_misses] {
        lassign $miss kind pin_name limit value
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} {
            puts "eco: $kind miss at port $pin_name left as it is"
            continue
        }
        set net [get_nets -of_objects $pin]
        set net_name [get_full_name $net]
        if {[dict exists $seen $net_name]} {
            continue
        }
        dict set seen $net_name 1
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $driver] != 1 || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
            puts "eco: $kind miss on $net_name left as it is"
            continue
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        set master [$inst getMaster]

        set ratio [expr {$value / $limit}]
        set factor [expr {$kind eq "capacitance" ? 1.4 * $ratio : 2.0 * $ratio}]
        set choice ""
        if {![$master isBlock] && ![$inst isDoNotTouch] && ![string match spare_* [$inst getName]]
            && [regexp {^(.+)_(\d+)$} [$master getName] -> family size]} {
            set sizes {}
            foreach cell [get_lib_cells -quiet ${family}_*] {
                set name [get_name $cell]
                if {[regexp "^${family}_(\\d+)\$" $name -> other] && $name ni $dont_use_cells
                    && [[ord::get_db] findMaster $name] ne "NULL"} {
                    lappend sizes $other
                }
            }
            foreach other [lsort -integer -unique $sizes] {
                if {$other >= $size * $factor} {
                    set choice ${family}_$other
                    break
                }
            }
        }
        if {$choice ne ""} {
            puts "eco: $kind miss at $pin_name, [$inst getName] from [$master getName] to $choice"
            replace_cell [$inst getName] $choice
            incr mended
            continue
        }

        set strength 4
        while {$strength < 16 && $strength < $factor} {
            set strength [expr {$strength * 2}]
        }
        lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x y
        if {!$found} {
            lassign [$inst getLocation] x y
        }
        puts "eco: $kind miss at $pin_name, sg13g2_buf_$strength after [$inst getName]"
        if {[catch {insert_buffer -buffer_cell sg13g2_buf_$strength -net $net \
                -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
                -buffer_name eco_drive -net_name eco_drive_net} message]} {
            puts "eco: no buffer after [$inst getName]: $message"
            continue
        }
        incr mended
    }
    return $mended
}

# Spare flops are held through the driver, slew and setup repairs but not through hold repair, which stops
# (RSZ-3009) where the scan input of one needs a buffer, so every spare is checked as well.
proc check_spares {} {
    global block placed
    dict for {name state} $placed {
        if {[string match spare_* $name]} {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "spare $name was removed"
            }
            if {[cell_state $inst] ne $state} {
                error "spare $name was moved or resized"
            }
        }
    }
}

# Antenna diodes count as loads against the cells' fanout limit of 8, so a net that took diodes can pass it
# (_030043_ took six in the first round of commit 375b62b's run: six gates and six diodes). Such a net's gates,
# each with the diodes nearest it, are grouped where they lie within 60 um of each other, and the largest groups
# move behind a buffer at their centre until the driver's net is within the limit.
proc diode_fanout_nets {limit} {
    global block
    set nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set loads 0
        set diodes 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
                if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
                    incr diodes
                }
            }
        }
        if {$diodes && $loads > $limit} {
            lappend nets $net
        }
    }
    return $nets
}
proc iterm_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list $x $y]
}
proc split_diode_fanout {limit} {
    global block
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {60 * $dbu}]
    set count 0
    foreach net [diode_fanout_nets $limit] {
        set gates {}
        set diodes {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
                    lappend diodes $iterm
                } else {
                    lappend gates $iterm
                }
            }
        }
        # groups of gates, each with its centre
        set groups {}
        foreach gate $gates {
            lassign [iterm_xy $gate] x y
            set joined 0
            for {set i 0} {$i < [llength $groups]} {incr i} {
                lassign [lindex $groups $i] members cx cy
                if {abs($cx - $x) + abs($cy - $y) <= $reach} {
                    lappend members $gate
                    set n [llength $members]
                    lset groups $i [list $members [expr {($cx * ($n - 1) + $x) / $n}] [expr {($cy * ($n - 1) + $y) / $n}]]
                    set joined 1
                    break
                }
            }
            if {!$joined} {
                lappend groups [list [list $gate] $x $y]
            }
        }
        # each diode goes with the group of its nearest gate
        foreach diode $diodes {
            lassign [iterm_xy $diode] x y
            set best 0
            set best_distance ""
            for {set i 0} {$i < [llength $groups]} {incr i} {
                foreach gate [lindex $groups $i 0] {
                    lassign [iterm_xy $gate] gx gy
                    set distance [expr {abs($gx - $x) + abs($gy - $y)}]
                    if {$best_distance eq "" || $distance < $best_distance} {
                        set best $i
                        set best_distance $distance
                    }
                }
            }
            set members [lindex $groups $best 0]
            lappend members $diode
            lset groups $best 0 $members
        }
        set total [expr {[llength $gates] + [llength $diodes]}]
        foreach group [lsort -decreasing -command {apply {{a b} {expr {[llength [lindex $a 0]] - [llength [lindex $b 0]]}}}} $groups] {
            lassign $group members cx cy
            if {$total <= $limit || [llength $members] < 2} {
                break
            }
            set pins {}
            foreach iterm $members {
                set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                if {$pin eq "" || $pin eq "NULL"} {
                    error "eco: no pin for [[$iterm getInst] getName]"
                }
                lappend pins $pin
            }
            insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -buffer_name fanout_diode_$count \
                -net_name net_fanout_diode_$count -location [list [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}]]
            puts "eco: [$net getName] over the fanout limit with [llength $diodes] diodes, [llength $members] loads moved behind a buffer"
            set total [expr {$total - [llength $members] + 1}]
            incr count
        }
        if {$total > $limit} {
            puts "eco: [$net getName] still has $total loads"
        }
    }
    return $count
}

# A clock net whose driver has more loads than the cells' fanout limit of 8: the tree builder's H-tree for hclk's
# 86 sinks gave its root 16 buffers, and neither the tree builder nor the resizer mends a clock net's fanout. The
# loads are halved by position across the wider side of their box until each group is within the limit, and each
# group goes behind a 16-drive buffer at its centre, so every sink of the net gains the same one stage.
proc fanout_groups {iterms limit} {
    if {[llength $iterms] <= $limit} {
        return [list $iterms]
    }
    set xs {}
    set ys {}
    set points {}
    foreach iterm $iterms {
        lassign [iterm_xy $iterm] x y
        lappend xs $x
        lappend ys $y
        lappend points [list $iterm $x $y]
    }
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lmap point [lsort -integer -index $index $points] {lindex $point 0}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [fanout_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [fanout_groups [lrange $sorted $half end] $limit]]
}
proc split_clock_fanout {limit} {
    global block
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "CLOCK"} {
            continue
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] <= $limit} {
            continue
        }
        set groups [fanout_groups $loads $limit]
        foreach group $groups {
            set pins {}
            set sum_x 0
            set sum_y 0
            foreach iterm $group {
                set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
                set pin [sta::find_pin $name]
                if {$pin eq "" || $pin eq "NULL"} {
                    error "eco: no pin $name"
                }
                lappend pins $pin
                lassign [iterm_xy $iterm] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
            set n [llength $group]
            insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins -buffer_name clkbuf_split_$count \
                -net_name clknet_split_$count -location [list [expr {$sum_x / double($n) / $dbu}] [expr {$sum_y / double($n) / $dbu}]]
            incr count
        }
        puts "eco: clock net [$net getName] had [llength $loads] loads, now [llength $groups] buffers"
    }
    return $count
}

# Legalizes what the repair changed, routes the nets whose pins changed or moved, mends antennas, fills and
# writes the stage.
proc place_and_route {} {
    global block build_dir placed pins threads

    # only new and resized cells move
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed $name]
            && [dict get $placed $name] eq [cell_state $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # wires of nets whose pins changed or moved
    set moved {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $placed $name]
            || [dict get $placed $name] ne [cell_state $inst]} {
            dict set moved $name 1
        }
    }
    set rerouted 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {![dict exists $pins $name] || [$net getWire] eq "NULL"} {
            continue
        }
        set terms {}
        set touched 0
        foreach iterm [$net getITerms] {
            set inst_name [[$iterm getInst] getName]
            lappend terms $inst_name/[[$iterm getMTerm] getName]
            if {[dict exists $moved $inst_name]} {
                set touched 1
            }
        }
        if {$touched || [lsort $terms] ne [dict get $pins $name]} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
    puts "eco: [dict size $moved] cells new, resized or moved, wires of $rerouted nets removed"
    global_route -end_incremental -congestion_report_file $build_dir/congestion_eco.rpt

    # A database that needed no repair keeps its routing.
    set_thread_count $threads
    if {[dict size $moved] > 0 || $rerouted > 0} {
        # access points again on the changed placement, as in the route stage
        pin_access
        detailed_route -output_drc $build_dir/route_drc.rpt -verbose 1
    }

    # Each round costs another pass of the router. Diodes also go on nets within 10% of the limit, so that a
    # rerouted net near it needs no further round. A net that gets a diode is routed again whole, with Metal2 and
    # Metal3 held to half their tracks so that its long runs can move up, and the congestion that this reads on
    # the routed nets is allowed.
    set diodes 0
    for {set round 0} {$round < 5} {incr round} {
        if {[check_antennas -report_file $build_dir/antenna_drt.rpt] == 0} {
            break
        }
        set_global_routing_layer_adjustment Metal2 0.5
        set_global_routing_layer_adjustment Metal3 0.5
        set added [repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10 -allow_congestion]
        set_global_routing_layer_adjustment Metal2 0.3
        set_global_routing_layer_adjustment Metal3 0.3
        if {$added == $diodes} {
            break
        }
        set diodes $added
        detailed_route -output_drc $build_dir/route_drc.rpt -verbose 1
    }
    set ::antennas [check_antennas -report_file $build_dir/antenna_drt.rpt]

    # Plain fill only: the kit's decap cells break M1.b next to routed Metal1.
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    check_placement -verbose

    # global_connect skips dont_touch cells, so the spares are released for it and held again after
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst isDoNotTouch]} {
            $inst setDoNotTouch 0
            lappend held $inst
        }
    }
    global_connect
    foreach inst $held {
        $inst setDoNotTouch 1
    }
    check_supplies
    check_spares

    # A net named as an instance breaks the netlist and SPEF readers. The resizer numbers new buffers and nets
    # from one counter, so a buffer of one repair can take the name of a net of another; such a net is renamed.
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$block findInst $name] ne "NULL"} {
            set new ${name}_net
            while {[$block findNet $new] ne "NULL"} {
                append new _1
            }
            $net rename $new
            puts "eco: net $name renamed $new"
        }
    }

    # final database and its views
    write_db $build_dir/6_final.odb
    write_def $build_dir/6_final.def
    write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build_dir/6_final.v
    write_sdc -no_timestamp $build_dir/6_final.sdc
    report_design_area
}

# Drivers over a limit are mended first, while every net still has its extracted parasitics. The resizer has no
# wire model for a net once it has changed it (EST-0027), so repair_design alone left them over, and the placement
# estimate reads these long nets at under half of their extracted capacitance.
remove_fillers
record_layout
global_route -start_incremental
apply_clock_plan
puts "eco: [split_clock_fanout 8] buffers put in on clock nets over the fanout limit"
hold_spare_flops 1
repair_electrical
repair_design
size_paths
repair_timing -setup -setup_margin 0.1 -sequence "unbuffer,sizeup,swap,buffer,clone,split"
hold_spare_flops 0
repair_timing -hold -hold_margin 0.05 -setup_margin 0.05 -max_buffer_percent 20
check_spares
place_and_route

# slack of the final routing
extract_stage 6_final
report_corners final
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Rerouted nets and new buffers are judged only once extracted, so misses found there get up to two more rounds,
# in which failing paths are mended by sizing alone.
for {set round 2} {$round <= 3} {incr round} {
    if {[llength [electrical_misses]] == 0 && $antennas == 0 && [worst_slack -corner slow -max] >= 0.05
        && ![llength [diode_fanout_nets 8]]} {
        break
    }
    remove_fillers
    record_layout
    global_route -start_incremental
    puts "eco: round $round, [split_diode_fanout 8] groups of loads moved off nets over the fanout limit with diodes"
    puts "eco: round $round, [repair_electrical] drivers mended"
    hold_spare_flops 1
    size_paths
    repair_timing -setup -setup_margin 0.1 -sequence "sizeup"
    hold_spare_flops 0
    check_spares
    place_and_route
    extract_stage 6_final
    report_corners final
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# the router's report, which is the route stage's own where nothing was routed again
if {[file exists $build_dir/route_drc.rpt]} {
    set handle [open $build_dir/route_drc.rpt]
    puts "eco: [regexp -all {violation type} [read $handle]] routing violations"
    close $handle
} else {
    puts "eco: routing unchanged and no router report in $build_dir"
}
puts "eco: $antennas antenna violations"
puts "stage 6_final written"
