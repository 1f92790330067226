source flow/config.tcl
set_thread_count $threads
read_db $build_dir/5_place.odb
read_libraries
read_constraints
check_constrained
check_macros
set_max_fanout 8 [current_design]
set_dont_use $dont_use_cells

# Clock trunk: one tap for the engine side and one for the south band, both fed from the pin.
# A single tree crossed the lower bank row in the gap, which engine signals fill, and global routing
# took its branches up to 2 mm around the banks. The tree builder still balances the trees of both taps.
# A gated clock with registers under the bank row as well is split the same way below its gate, since
# the builder otherwise reached the engine's registers there by leaf wires of up to 700 um. Registers
# south of the row but west of the banks need no tap of their own.
set db [ord::get_db]
set block [ord::get_db_block]
set clock_gate sg13g2_slgcp_1
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
        lappend banks [$inst getBBox]
    }
}
set row_y [tcl::mathfunc::min {*}[lmap box $banks {$box yMin}]]
set row_x0 [tcl::mathfunc::min {*}[lmap box $banks {$box xMin}]]
set row_x1 [tcl::mathfunc::max {*}[lmap box $banks {$box xMax}]]

proc sink_centre {iterms} {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {round($sum_x / [llength $iterms])}] [expr {round($sum_y / [llength $iterms])}]]
}

proc split_by_side {net tap_name {under_banks_only 0}} {
    global db block row_y row_x0 row_x1 clock_gate
    set sides {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $clock_gate} {
            lassign [$iterm getAvgXY] found x y
            dict lappend sides [expr {$y < $row_y ? "south" : "north"}] $iterm
        }
    }
    if {[dict size $sides] < 2} {
        return
    }
    if {$under_banks_only} {
        set south_x [lindex [sink_centre [dict get $sides south]] 0]
        if {$south_x < $row_x0 || $south_x > $row_x1} {
            return
        }
    }
    dict for {side sinks} $sides {
        set tap_net [odb::dbNet_create $block [$net getName]_$side]
        $tap_net setSigType CLOCK
        foreach iterm $sinks {
            $iterm disconnect
            $iterm connect $tap_net
        }
        set tap [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] ${tap_name}_$side]
        $tap setLocation {*}[sink_centre $sinks]
        $tap setPlacementStatus PLACED
        [$tap findITerm A] connect $net
        [$tap findITerm X] connect $tap_net
        puts "clock tap [$tap getName]: [llength $sinks] sinks"
    }
}

# The clock gates stay on the pin's net beside the taps, each at the centre of its own registers. Hung
# under a tap, a gate took a whole tap tree ahead of its own, and every free register was then padded
# with about twenty delay buffers to match the engine's gated tree.
set clock_net [[$block findBTerm clk] getNet]
split_by_side $clock_net clk_tap
foreach iterm [$clock_net getITerms] {
    set gate [$iterm getInst]
    if {[[$gate getMaster] getName] ne $clock_gate} {
        continue
    }
    set gated_net [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach sink [$gated_net getITerms] {
        if {[$sink isInputSignal]} {
            lappend sinks $sink
        }
    }
    $gate setLocation {*}[sink_centre $sinks]
    $gate setPlacementStatus PLACED
    split_by_side $gated_net [$gate getName]_tap 1
}
detailed_placement

# trees for clk and hclk, leaves and branches within the fanout limit of 8
# Buffers stand 200 um apart along the branches. At 100 um a stage cost 0.11 ns of cell delay for about
# 0.01 ns of wire, and the engine's tree was 13 levels deep.
repair_clock_inverters
clock_tree_synthesis \
    -root_buf sg13g2_buf_16 \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter 60 \
    -macro_clustering_size 4 \
    -macro_clustering_max_diameter 100 \
    -distance_between_buffers 200 \
    -dont_use_dummy_load \
    -repair_clock_nets

# branches of the root to one mean arrival
source flow/clock_sinks.tcl
balance_clock_branches [concat [get_cells clk_tap_*] [get_cells -filter "ref_name==$clock_gate"]]

# Clock pins see at most 0.15 ns at the slow corner, since the memories' input hold grows with the slew there.
buffer_far_clock_sinks cts 0.15 -placement
detailed_placement

# Port budgets count from the mean arrival of the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
# test_mode and scan_en are static in both sign-off modes, so paths from them are left out of repair.
# Timed at the core clock, they drew delay cells into the scan enable trunk and stalled setup repair.
set_false_path -from [get_ports {test_mode scan_en}]
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# setup at the slow corner, then hold at both
hold_spare_flops 1
repair_design
repair_timing -setup -setup_margin 0.05 -sequence "unbuffer,sizeup,swap,buffer,clone,split"
repair_design
# hold repair must reach the spare flops' scan data pins, and stops on a net whose loads it may not touch
hold_spare_flops 0
repair_timing -hold -hold_margin 0.08 -setup_margin 0.05 -max_buffer_percent 20

detailed_placement
optimize_mirroring
check_placement -verbose
check_macros

estimate_parasitics -placement
report_tns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

stage_done 4_cts
