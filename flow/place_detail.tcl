source flow/config.tcl
set_thread_count $threads
read_db $build_dir/4_chains.odb
read_libraries
read_constraints
check_constrained
check_macros

# The scan enable reaches every flop and clock gate. Global placement's repair buffers it, and the spare flops
# join it later at the port, so repair_design then grew a tree with a 400 um leaf to two spare flops that broke
# the antenna rule. The buffers go, and the enable gets a tree of compact groups of at most eight loads, split
# at the median of the longer side.
proc split_groups {items fanout} {
    if {[llength $items] <= $fanout} {
        return [list $items]
    }
    set xs [lsort -integer [lmap item $items {lindex $item 1}]]
    set ys [lsort -integer [lmap item $items {lindex $item 2}]]
    set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set sorted [lsort -integer -index $index $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $fanout] [split_groups [lrange $sorted $half end] $fanout]]
}

proc tree_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
            set output [[$inst findITerm X] getNet]
            lappend loads {*}[tree_loads $output]
            $iterm disconnect
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

proc buffer_by_region {port master fanout} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $port] getNet]
    set cell [[ord::get_db] findMaster $master]
    foreach iterm [tree_loads $net] {
        if {[$iterm getNet] ne $net} {
            set inst [$iterm getInst]
            set held [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $iterm disconnect
            $iterm connect $net
            $inst setDoNotTouch $held
        }
    }
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                lassign [[$iterm getInst] getLocation] x y
            }
            lappend sinks [list $iterm $x $y]
        }
    }
    set level 0
    set count 0
    while {[llength $sinks] > $fanout} {
        set next {}
        foreach group [split_groups $sinks $fanout] {
            set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / double([llength $group]))}]
            set name ${port}_tree_${level}_$count
            set buffer [odb::dbInst_create $block $cell $name]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            # a net named as an instance is misread in SPEF, where a node is net:index and a pin inst:pin
            set leaf [odb::dbNet_create $block ${name}_net]
            foreach item $group {
                set iterm [lindex $item 0]
                set inst [$iterm getInst]
                set held [$inst isDoNotTouch]
                $inst setDoNotTouch 0
                $iterm disconnect
                $iterm connect $leaf
                $inst setDoNotTouch $held
            }
            [$buffer findITerm X] connect $leaf
            [$buffer findITerm A] connect $net
            lappend next [list [$buffer findITerm A] $x $y]
            incr count
        }
        set sinks $next
        incr level
    }
    puts "$port: $count buffers in $level levels"
}
buffer_by_region scan_en sg13g2_buf_4 8

# the kit's fanout limit binds every net
hold_spare_flops 1
set_max_fanout 8 [current_design]
estimate_parasitics -placement


# a buffer at every port, then slew, load and fanout
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
repair_design

# Setup repair at the slow corner works on the worst path only, since a pass over all endpoints took too long at
# this size; hold waits for the clock tree.
repair_timing -setup -setup_margin 0.0 -repair_tns 0

detailed_placement
optimize_mirroring
check_placement -verbose
check_macros

# repair buffers come without supplies
global_connect
check_supplies

report_worst_slack -max -digits 3
report_tns -digits 3

hold_spare_flops 0
stage_done 5_place
