source flow/config.tcl
if {[info exists ::env(ICC_CHECK_ODB)]} {
    set placed $::env(ICC_CHECK_ODB)
} else {
    set placed $build_dir/5_place.odb
}
read_db $placed

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}
set passes 0

proc um {units} {
    return [expr {$units / double($::dbu)}]
}
proc overlaps {a b} {
    return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}
proc box_area {box} {
    return [expr {[um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
}
proc miss {text} {
    lappend ::failures $text
    puts "MISS $text"
}

# Each check runs on its own; one that stops with an error counts as a miss.
proc check {name body} {
    set before [llength $::failures]
    if {[catch {uplevel 1 $body} message]} {
        miss "$name could not run: $message"
    } elseif {[llength $::failures] == $before} {
        incr ::passes
        puts "pass $name"
    }
}

# the keep-out is the one hard placement blockage
set keepout ""
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
        if {$keepout ne ""} {
            error "more than one hard placement blockage"
        }
        set keepout [$blockage getBBox]
    }
}
if {$keepout eq ""} {
    error "no keep-out blockage in $placed"
}
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set keepout_area [expr {[um [expr {[$keepout xMax] - [$core xMin]}]] * [um [expr {[$keepout yMax] - [$core yMin]}]]}]
set free_area [expr {[box_area $core] - $keepout_area}]

check outline {
    set ratio [expr {$die_width / $die_height}]
    if {abs($ratio - $aspect_ratio) > 0.02} {
        miss [format "outline %.1f x %.1f um is %.3f to 1" $die_width $die_height $ratio]
    }
    lassign $die_size fixed_width fixed_height
    if {abs($die_width - $fixed_width) > 0.001 || abs($die_height - $fixed_height) > 0.001} {
        miss [format "outline %.2f x %.2f um is not the fixed %.2f x %.2f um" $die_width $die_height $fixed_width $fixed_height]
    }
}

check keep-out-size {
    if {[$keepout xMin] != [$core xMin] || [$keepout yMin] != [$core yMin]} {
        miss "the keep-out does not start in the southwest corner of the core"
    }
    set width_share [expr {[um [$keepout xMax]] / $die_width}]
    set height_share [expr {[um [$keepout yMax]] / $die_height}]
    if {abs($width_share - $keepout_width_share) > 0.005 || abs($height_share - $keepout_height_share) > 0.005} {
        miss [format "keep-out is %.3f of the width and %.3f of the height" $width_share $height_share]
    }
}

# starting utilization: the scan netlist's cells and the macros over the core less the keep-out
check utilization {
    set scan_db [odb::dbDatabase_create]
    odb::read_db $scan_db $build_dir/1_scan.odb
    set area 0.0
    foreach inst [[[$scan_db getChip] getBlock] getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set start [expr {100.0 * $area / $free_area}]
    puts [format "  starting utilization %.2f%%" $start]
    if {abs($start - 100.0 * $target_utilization) > $utilization_tolerance} {
        miss [format "starting utilization %.2f%% against %.0f%% +- %.1f" $start [expr {100.0 * $target_utilization}] $utilization_tolerance]
    }
}

check keep-out-empty {
    foreach inst [$block getInsts] {
        if {[overlaps [$inst getBBox] $keepout]} {
            miss "[$inst getName] lies in the keep-out"
        }
    }
    foreach row [$block getRows] {
        if {[overlaps [$row getBBox] $keepout]} {
            miss "row [$row getName] enters the keep-out"
        }
    }
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {[overlaps $shape $keepout]} {
                    miss "supply wire of [$net getName] in the keep-out"
                    break
                }
            }
        }
    }
}

# signal wires, shape by shape: none in the keep-out, none above Metal5
set top_signal_layer [[$tech findLayer Metal5] getRoutingLevel]
proc wire_shapes {wire} {
    set shapes {}
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set item [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $item]} {
            lappend shapes [[$item cget -shape] getBox] [$item cget -layer]
        }
    }
    return $shapes
}
check signal-wires {
    set wired 0
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        incr wired
        foreach {box layer} [wire_shapes $wire] {
            if {[overlaps $box $keepout]} {
                miss "[$net getName] is routed through the keep-out"
            }
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_signal_layer} {
                miss "[$net getName] is routed on [$layer getName]"
            }
        }
    }
    puts "  $wired routed signal nets"
}

check topmetal2 {
    set layer [$tech findLayer TopMetal2]
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape getTechLayer] eq $layer} {
                    miss "[$net getName] has a TopMetal2 shape"
                    break
                }
            }
        }
    }
    foreach bterm [$block getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach shape [$pin getBoxes] {
                if {[$shape getTechLayer] eq $layer} {
                    miss "port [$bterm getName] has a TopMetal2 shape"
                }
            }
        }
    }
}

# pins: smp_*, clk and rst_n west above the keep-out, test ports above those, AHB north in the west part, res_* east
proc pin_box {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        error "port $name is not placed"
    }
    return [[lindex $pins 0] getBBox]
}
check pin-sides {
    set top_sample 0
    set bottom_test 1e12
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set box [pin_box $name]
        set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
        if {[$layer getRoutingLevel] > $top_signal_layer} {
            miss "port $name is on [$layer getName]"
        }
        if {[regexp {^(smp_|clk$|rst_n$|test_mode$|scan_)} $name]} {
            if {[$box xMin] != [$die xMin] || [$box yMin] < [$keepout yMax]} {
                miss "port $name is not on the west edge above the keep-out"
            }
            if {[regexp {^(smp_|clk$|rst_n$)} $name]} {
                set top_sample [expr {max($top_sample, [$box yMax])}]
            } else {
                set bottom_test [expr {min($bottom_test, [$box yMin])}]
            }
            if {$name in {clk rst_n} && [um [expr {[$box yMin] - [$keepout yMax]}]] > 20.0} {
                miss "port $name is not directly above the keep-out"
            }
        } elseif {[regexp {^h} $name]} {
            if {[$box yMax] != [$die yMax] || [$box xMax] > [$die xMin] + [$die dx] / 4} {
                miss "port $name is not on the west part of the north edge"
            }
        } elseif {[regexp {^res_} $name]} {
            if {[$box xMax] != [$die xMax]} {
                miss "port $name is not on the east edge"
            }
        } else {
            miss "port $name has no side"
        }
    }
    if {$bottom_test < $top_sample} {
        miss "test ports are not above the sample pins"
    }
}

# macros by master and name, against the floorplan of the plan
set roles {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    if {$master eq "RM_IHPSG13_2P_256x32_c2_bm_bist" && [string match *u_fft* $name] && [regexp {bank\D*([0-3])} $name -> index]} {
        dict set roles T$index $inst
    } elseif {$master eq "RM_IHPSG13_1P_256x32_c2_bm_bist" && [string match *held* $name]} {
        dict set roles H $inst
    } elseif {$master eq "RM_IHPSG13_1P_256x48_c2_bm_bist" && [string match *coef* $name]} {
        dict set roles C $inst
    } elseif {$master eq "RM_IHPSG13_2P_256x16_c2_bm_bist" && [string match *u_ovl* $name]} {
        dict set roles O $inst
    } elseif {$master eq "RM_IHPSG13_2P_256x16_c2_bm_bist" && [string match *u_resid* $name]} {
        dict set roles R $inst
    } else {
        dict set roles "unknown $name" $inst
    }
}
proc edge {role side} {
    set box [[dict get $::roles $role] getBBox]
    return [um [$box $side]]
}
proc near {value expected {tolerance 1.0}} {
    return [expr {abs($value - $expected) <= $tolerance}]
}
check macros {
    if {[lsort [dict keys $roles]] ne [lsort {T0 T1 T2 T3 H C O R}]} {
        error "macros found: [dict keys $roles]"
    }
    foreach {role orient} {T0 MX T1 MX T2 R0 T3 R0 O MX R R0 H MX C MX} {
        set actual [[dict get $roles $role] getOrient]
        if {$actual ne $orient} {
            miss "$role is $actual, not $orient"
        }
    }
    set gap [expr {[edge T1 xMin] - [edge T0 xMax]}]
    set corridor_height [expr {[edge T0 yMin] - [um [$keepout yMax]]}]
    puts [format "  bank gap %.2f um, corridor %.2f um" $gap $corridor_height]
    if {![near $gap $bank_gap 0.5]} {
        miss [format "bank gap %.2f um" $gap]
    }
    if {![near $corridor_height $corridor]} {
        miss [format "corridor %.2f um" $corridor_height]
    }
    if {![near [edge T0 xMin] [edge T2 xMin] 0.01] || ![near [edge T1 xMin] [edge T3 xMin] 0.01] || ![near [edge T0 yMin] [edge T1 yMin] 0.01]} {
        miss "banks do not form a 2 x 2 group"
    }
    if {![near [edge T2 yMax] [um [$core yMax]]] || ![near [edge T3 yMax] [um [$core yMax]]]} {
        miss "upper banks are not against the north edge"
    }
    if {[edge O xMin] < [um [$keepout xMax]] || ![near [edge O yMax] [um [$keepout yMax]]]} {
        miss "O is not east of the keep-out at the top of the south band"
    }
    if {![near [edge H yMin] [um [$core yMin]]] || ![near [edge C yMin] [um [$core yMin]]] || [edge H xMax] >= [edge C xMin]} {
        miss "H and C are not at the bottom of the south band with room between them"
    }
    if {[edge R xMax] < [um [$core xMax]] - 30.0 || [edge R yMax] > [um [$keepout yMax]] + 0.01} {
        miss "R is not at the east edge of the south band"
    }
}

check bank-row {
    set west [expr {[edge T0 xMin] - [um [$core xMin]]}]
    set east [expr {[um [$core xMax]] - [edge T1 xMax]}]
    set width [expr {[edge T1 xMax] - [um [$core xMin]] + $macro_clearance}]
    puts [format "  bank row %.1f um of %.1f um, west column %.1f um" $width [um [$core dx]] $west]
    if {$west < $west_column || $east < $macro_clearance} {
        miss [format "bank row leaves %.1f um west and %.1f um east" $west $east]
    }
}

# clock trace through buffers, inverters and gates
proc clock_path {iterm} {
    set net [$iterm getNet]
    set gated 0
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return [list "" $gated]
        }
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [list [[lindex $bterms 0] getName] $gated]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return [list "" $gated]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_slgcp_* $master]} {
            set gated 1
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return [list "" $gated]
        }
    }
    return [list "" $gated]
}

# from a net to the scan data pins and scan outputs that it feeds, through buffers and inverters
proc scan_loads {net} {
    set flops {}
    set ports {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend ports [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend flops $inst
            } elseif {[regexp {^sg13g2_(buf|inv|dlygate4sd\d)_} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return [list $flops $ports]
}

set sync_paths {}
set handle [open $build_dir/synchronizers.txt]
foreach line [split [read $handle] "\n"] {
    if {[llength $line] == 2} {
        lappend sync_paths [lindex $line 1].
    }
}
close $handle

check chains {
    set scan_flops {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCD] ne "NULL"} {
            dict set scan_flops [$inst getName] 0
        }
    }
    set lengths {}
    for {set index 0} {$index < 8} {incr index} {
        set input [$block findBTerm scan_in\[$index\]]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            miss "scan_in\[$index\] drives nothing"
            continue
        }
        set net [$input getNet]
        set count 0
        set clocks {}
        set last ""
        while 1 {
            lassign [scan_loads $net] flops ports
            if {[llength $flops] + [llength $ports] != 1} {
                miss "chain $index forks or stops after [expr {$last eq {} ? {scan_in} : [$last getName]}]"
                break
            }
            if {[llength $ports]} {
                if {[lindex $ports 0] ne "scan_out\[$index\]"} {
                    miss "chain $index ends on $ports"
                }
                break
            }
            set flop [lindex $flops 0]
            set name [$flop getName]
            if {[dict get $scan_flops $name]} {
                miss "chain $index passes $name again"
                break
            }
            dict set scan_flops $name 1
            dict set clocks [lindex [clock_path [$flop findITerm CLK]] 0] 1
            incr count
            set last $flop
            set net [[$flop findITerm Q] getNet]
            if {$net eq "NULL"} {
                miss "chain $index stops at $name"
                break
            }
        }
        if {[dict size $clocks] != 1} {
            miss "chain $index mixes clocks [dict keys $clocks]"
        }
        set clock [lindex [dict keys $clocks] 0]
        dict lappend lengths $clock $count
        foreach prefix $sync_paths {
            if {$last ne "" && [string first $prefix [$last getName]] == 0} {
                miss "chain $index ends on the synchronizer flop [$last getName]"
            }
        }
        puts "  chain $index: $clock, $count flops"
    }
    dict for {name seen} $scan_flops {
        if {!$seen} {
            miss "$name is on no chain"
        }
    }
    if {![dict exists $lengths clk] || [llength [dict get $lengths clk]] != 7 || ![dict exists $lengths hclk] || [llength [dict get $lengths hclk]] != 1} {
        miss "chains by clock: $lengths"
    }
    dict for {clock counts} $lengths {
        if {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] > 2} {
            miss "$clock chains are unbalanced: $counts"
        }
    }
}

# Spares: a cluster in every tile of 100 um with a quarter of its area in unblocked rows, 2% of the cell area in all.
# Legalization moves cells of a cluster by a few rows, so a cell counts for its tile within 20 um of it.
check spares {
    set tile [expr {round($spare_tile * $dbu)}]
    set row_area {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set tile_y [expr {([$box yMin] - [$core yMin]) / $tile}]
        for {set tile_x [expr {([$box xMin] - [$core xMin]) / $tile}]} {[$core xMin] + $tile_x * $tile < [$box xMax]} {incr tile_x} {
            set x0 [expr {max([$box xMin], [$core xMin] + $tile_x * $tile)}]
            set x1 [expr {min([$box xMax], [$core xMin] + ($tile_x + 1) * $tile)}]
            set blocked 0
            foreach blockage [$block getBlockages] {
                set other [$blockage getBBox]
                if {[$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
                    set blocked [expr {$blocked + max(0, min($x1, [$other xMax]) - max($x0, [$other xMin]))}]
                }
            }
            if {$x1 > $x0} {
                dict incr row_area [list $tile_x $tile_y] [expr {($x1 - $x0 - $blocked) * ([$box yMax] - [$box yMin])}]
            }
        }
    }
    set kinds {}
    set spare_area 0.0
    set cell_area 0.0
    set flops {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {![regexp {^spare_(\d+)_(\d+)_([a-z]+[0-9]*)} [$inst getName] -> tile_x tile_y kind]} {
            # fill cells are no logic
            if {![string match sg13g2_fill_* [$master getName]]} {
                set cell_area [expr {$cell_area + $area}]
            }
            continue
        }
        if {$kind in {tielo tiehi}} {
            continue
        }
        set spare_area [expr {$spare_area + $area}]
        set box [$inst getBBox]
        set centre_x [expr {([$box xMin] + [$box xMax]) / 2 - [$core xMin]}]
        set centre_y [expr {([$box yMin] + [$box yMax]) / 2 - [$core yMin]}]
        set margin [expr {20 * $dbu}]
        if {$centre_x < $tile_x * $tile - $margin || $centre_x > ($tile_x + 1) * $tile + $margin
            || $centre_y < $tile_y * $tile - $margin || $centre_y > ($tile_y + 1) * $tile + $margin} {
            miss "[$inst getName] lies outside its tile"
        }
        dict set kinds [list $tile_x $tile_y] $kind 1
        if {$kind eq "flop"} {
            lappend flops $inst
        }
    }
    set tiles 0
    dict for {key area} $row_area {
        if {$area < 0.25 * $tile * $tile} {
            continue
        }
        incr tiles
        if {![dict exists $kinds $key]} {
            miss "tile $key has no spare cluster"
            continue
        }
        foreach kind {flop nand2 nor2 and2 or2 xnor2 aoi21 oai21 mux2 inv} {
            if {![dict exists $kinds $key $kind]} {
                miss "the cluster of tile $key has no $kind"
            }
        }
    }
    set share [expr {100.0 * $spare_area / $cell_area}]
    puts [format "  %d tiles, %d clusters, spares %.0f um2, %.2f%% of the cell area" $tiles [dict size $kinds] $spare_area $share]
    if {$share < 100.0 * $spare_share} {
        miss [format "spares are %.2f%% of the cell area" $share]
    }
    foreach flop $flops {
        lassign [clock_path [$flop findITerm CLK]] source gated
        if {$source ne "clk" || $gated} {
            miss "spare flop [$flop getName] is not on an ungated clk leaf"
        }
        set reset [[$flop findITerm RESET_B] getNet]
        set data [[$flop findITerm D] getNet]
        foreach net [list $reset $data] {
            set tied 0
            if {$net ne "NULL"} {
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
                        set tied 1
                    }
                }
            }
            if {!$tied} {
                miss "spare flop [$flop getName] has an input that is not tied"
            }
        }
    }
}

puts "$passes passed, [llength $failures] failed"
if {[llength $failures]} {
    exit 1
}
exit 0
