source flow/config.tcl
set_thread_count $threads
read_db $build_dir/4_spares.odb

set db [ord::get_db]
set block [ord::get_db_block]
set buffer_master [$db findMaster [lindex $buffer_cell 0]]

# synchronizer instances, as synthesis found them
set sync_paths {}
set handle [open $build_dir/synchronizers.txt]
foreach line [split [read $handle] "\n"] {
    if {[llength $line] == 2} {
        lappend sync_paths [lindex $line 1].
    }
}
close $handle
proc is_synchronizer {name} {
    foreach prefix $::sync_paths {
        if {[string first $prefix $name] == 0} {
            return 1
        }
    }
    return 0
}

# A flop without a functional reset has its reset pin on a tie cell.
proc has_reset {name} {
    set net [[[ord::get_db_block] findInst $name] findITerm RESET_B]
    if {$net eq "NULL" || [$net getNet] eq "NULL"} {
        return 0
    }
    foreach iterm [[$net getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            return 0
        }
    }
    return 1
}

# The domain of a flop is the port that its clock pin reaches through buffers and clock gates.
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_slgcp_* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match sg13g2_buf_* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            error "[$inst getName] ($master) drives the clock of a flop, and chains take no inverted or derived clock"
        }
    }
    return ""
}

set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
        continue
    }
    set source [clock_source [$inst findITerm CLK]]
    if {![dict exists $scan_chains $source]} {
        error "[$inst getName] is clocked from '$source', which has no chain"
    }
    set box [$inst getBBox]
    dict lappend flops $source [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each chain ends on the flop nearest its scan_out pin, to keep the functional output path short. That flop must
# be neither a synchronizer nor a flop without reset, whose unknown state would reach scan_out after reset. The
# ends are taken first, and the rest of a clock's flops are shared in horizontal bands, each walked as a snake in
# strips of 20 um and closed by the hop to its end flop.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set strip [expr {20 * $dbu}]
set chains {}
set index 0
dict for {clock count} $scan_chains {
    set members [dict get $flops $clock]
    set tails {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set output [$block findBTerm scan_out\[[expr {$index + $chain}]\]]
        if {$output eq "NULL"} {
            error "no scan_out port for chain [expr {$index + $chain}]"
        }
        set pin [$output getBBox]
        set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set best -1
        set position 0
        foreach flop $members {
            lassign $flop name x y
            if {![is_synchronizer $name] && [has_reset $name]} {
                set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
                if {$best < 0 || $distance < $nearest} {
                    set best $position
                    set nearest $distance
                }
            }
            incr position
        }
        if {$best < 0} {
            error "clock $clock has no flop with a reset that is not a synchronizer for chain [expr {$index + $chain}]"
        }
        lappend tails [lindex $members $best 0]
        set members [lreplace $members $best $best]
        puts [format "chain %d ends on %s, %.1f um from its scan_out pin" [expr {$index + $chain}] [lindex $tails end] [expr {$nearest / double($dbu)}]]
    }

    set members [lsort -integer -index 2 $members]
    set total [llength $members]
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        set band [lrange $members $first $last]
        set ordered {}
        set strips {}
        foreach flop $band {
            dict lappend strips [expr {[lindex $flop 2] / $strip}] $flop
        }
        set forward 1
        foreach key [lsort -integer [dict keys $strips]] {
            set row [lsort -integer -index 1 [dict get $strips $key]]
            if {!$forward} {
                set row [lreverse $row]
            }
            set forward [expr {!$forward}]
            foreach flop $row {
                lappend ordered [lindex $flop 0]
            }
        }
        # The hop to the end flop is long, and repair may upsize its driver, which a spare flop in its packed
        # cluster has no room for.
        for {set position [expr {[llength $ordered] - 1}]} {$position >= 0} {incr position -1} {
            if {![string match spare_* [lindex $ordered $position]]} {
                break
            }
        }
        if {$position >= 0} {
            set last [lindex $ordered $position]
            set ordered [concat [lreplace $ordered $position $position] [list $last]]
        }
        lappend ordered [lindex $tails $chain]
        dict set chains $index [list $clock $ordered]
        incr index
    }
}

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [$inst getName]_scan]
        $iterm connect $net
    }
    return $net
}

proc has_loads {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}

# stitching: scan_in to the first flop, each Q to the next scan data, the last Q through a buffer to scan_out
set spare_buffers 0
set handle [open $build_dir/chains.rpt w]
dict for {index chain} $chains {
    lassign $chain clock ordered
    set input [$block findBTerm scan_in\[$index\]]
    set output [$block findBTerm scan_out\[$index\]]
    if {$input eq "NULL" || $output eq "NULL"} {
        error "no scan_in or scan_out port for chain $index"
    }
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block scan_in\[$index\]]
        $input connect $net
    }
    foreach name $ordered {
        set inst [$block findInst $name]

        # A spare flop takes a functional Q through a buffer of its own. Repair holds the spare flops and
        # cannot buffer in front of them, so it stopped on a functional net with one as a load (RSZ-3006).
        if {[string match spare_* $name] && [has_loads $net]} {
            set buffer [odb::dbInst_create $block $buffer_master scan_buffer_$name]
            set spare_net [odb::dbNet_create $block scan_input_$name]
            [$buffer findITerm [lindex $buffer_cell 1]] connect $net
            [$buffer findITerm [lindex $buffer_cell 2]] connect $spare_net
            lassign [$inst getLocation] x y
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set net $spare_net
            incr spare_buffers
        }

        [$inst findITerm SCD] connect $net
        set net [output_net $inst]
    }

    # the RTL ties scan_out low, and that driver goes
    set port_net [$output getNet]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            $iterm disconnect
            set unused 1
            foreach other [$driver getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                    set unused 0
                }
            }
            if {$unused} {
                odb::dbInst_destroy $driver
            }
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
    [$buffer findITerm [lindex $buffer_cell 1]] connect $net
    [$buffer findITerm [lindex $buffer_cell 2]] connect $port_net
    set box [[$block findInst [lindex $ordered end]] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED

    puts $handle "chain $index $clock [llength $ordered] [lindex $ordered 0] [lindex $ordered end]"
}
close $handle

puts "spare flops behind a buffer: $spare_buffers"

# chain lengths within each clock differ by one at most
dict for {index chain} $chains {
    puts "chain $index: [lindex $chain 0], [llength [lindex $chain 1]] flops"
}

stage_done 4_chains
