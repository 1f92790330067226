source flow/config.tcl
set_thread_count $threads
read_db $build_dir/4_gpl.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set tile [expr {round($spare_tile * $dbu)}]
set core [$block getCoreArea]

# standard-cell area before the spares
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
}

# the mix covers the comparator, gating and sticky flag of the planned B0 change
set mix {nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 and2 sg13g2_and2_1 or2 sg13g2_or2_1 xnor2 sg13g2_xnor2_1
    aoi21 sg13g2_a21oi_1 oai21 sg13g2_o21ai_1 mux2 sg13g2_mux2_1 inv sg13g2_inv_1}
set flop_master [$db findMaster sg13g2_sdfrbp_1]
set mix_area 0.0
foreach {kind name} $mix {
    set master [$db findMaster $name]
    set mix_area [expr {$mix_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set flop_area [expr {double([$flop_master getWidth]) * [$flop_master getHeight] / ($dbu * $dbu)}]

# A cluster takes one copy of the mix unless 2% of the cell area needs more, counted on a tile for every
# 10,000 um2 of free rows, and it is placed in one row that holds it whole.
set row_total 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_total [expr {$row_total + double([$box dx]) * [$box dy] / ($dbu * $dbu)}]
}
set copies [expr {max(1, int(ceil(($spare_share * $cell_area / ($row_total / ($spare_tile * $spare_tile)) - $flop_area) / $mix_area)))}]
set cluster_width [expr {[$flop_master getWidth] + [[$db findMaster [lindex $tie_low 0]] getWidth] + [[$db findMaster [lindex $tie_high 0]] getWidth]}]
foreach {kind name} $mix {
    set cluster_width [expr {$cluster_width + $copies * [[$db findMaster $name] getWidth]}]
}

# Placeable area of each 100 um tile is the row area inside it; a tile with at least a quarter of its area in rows
# gets a cluster, in a row clear of the capped channels beside the bank pins.
set capped {}
foreach blockage [$block getBlockages] {
    lappend capped [$blockage getBBox]
}
set halo [expr {round($macro_halo * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
set row_area {}
set best_row {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set height [expr {[$box yMax] - [$box yMin]}]
    set tile_y [expr {([$box yMin] - [$core yMin]) / $tile}]
    for {set tile_x [expr {([$box xMin] - [$core xMin]) / $tile}]} {[$core xMin] + $tile_x * $tile < [$box xMax]} {incr tile_x} {
        set x0 [expr {max([$box xMin], [$core xMin] + $tile_x * $tile)}]
        set x1 [expr {min([$box xMax], [$core xMin] + ($tile_x + 1) * $tile)}]
        if {$x1 <= $x0} {
            continue
        }

        # the detailed placer keeps every cell out of a blockage, so blocked rows are not placeable
        set blocked 0
        foreach other $capped {
            if {[$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
                set blocked [expr {$blocked + max(0, min($x1, [$other xMax]) - max($x0, [$other xMin]))}]
            }
        }
        set key [list $tile_x $tile_y]
        dict incr row_area $key [expr {($x1 - $x0 - $blocked) * $height}]
        if {$blocked > 0 || $x1 - $x0 <= [$flop_master getWidth]} {
            continue
        }

        # no cluster inside a macro halo, where the legalizer would push it out of its tile
        set clear 1
        foreach macro $macro_boxes {
            lassign $macro mx0 my0 mx1 my1
            if {[$box yMin] < $my1 && $my0 < [$box yMax] && $x0 < $mx1 && $mx0 < $x1} {
                set clear 0
            }
        }
        set centre_y [expr {[$core yMin] + $tile_y * $tile + $tile / 2}]
        set distance [expr {abs([$box yMin] - $centre_y)}]

        # A row too short for the flop and the ties wraps the cluster upward, so it serves only a tile without a longer one.
        if {$x1 - $x0 <= $cluster_width} {
            set distance [expr {$distance + 1000000000}]
        }
        if {$clear && (![dict exists $best_row $key] || $distance < [lindex [dict get $best_row $key] 0])} {
            dict set best_row $key [list $distance [$box yMin] $x0 $x1 [$row getOrient] [$box xMin]]
        }
    }
}
set tiles {}
dict for {key area} $row_area {
    if {$area >= 0.25 * $tile * $tile && [dict exists $best_row $key]} {
        lappend tiles $key
    }
}

set clock [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set low_master [$db findMaster [lindex $tie_low 0]]
set high_master [$db findMaster [lindex $tie_high 0]]

# cells of a cluster go side by side in the middle of the chosen row, and wrap to the row above where it ends
proc place_next {inst} {
    global cursor row_y row_orient row_start row_end
    set width [[$inst getMaster] getWidth]
    if {$cursor + $width > $row_end} {
        set cursor $row_start
        set row_y [expr {$row_y + [[$inst getMaster] getHeight]}]
        set row_orient [expr {$row_orient eq "R0" ? "MX" : "R0"}]
    }
    $inst setOrient $row_orient
    $inst setLocation $cursor $row_y
    # firm, so that legalization moves the logic around a cluster and not the cluster out of its tile
    $inst setPlacementStatus FIRM
    set cursor [expr {$cursor + $width}]
}

set spare_area 0.0
set held {}
foreach key $tiles {
    lassign $key tile_x tile_y
    lassign [dict get $best_row $key] distance row_y row_start row_end row_orient row_origin
    set prefix spare_${tile_x}_${tile_y}
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set row_start [expr {$row_origin + (($row_start - $row_origin + $site_width - 1) / $site_width) * $site_width}]
    set row_start [expr {$row_start + (max(0, $row_end - $row_start - $cluster_width) / 2 / $site_width) * $site_width}]
    set cursor $row_start

    set low [odb::dbNet_create $block ${prefix}_low]
    set high [odb::dbNet_create $block ${prefix}_high]
    set inst [odb::dbInst_create $block $low_master ${prefix}_tielo]
    [$inst findITerm [lindex $tie_low 1]] connect $low
    place_next $inst
    lappend held $inst
    set inst [odb::dbInst_create $block $high_master ${prefix}_tiehi]
    [$inst findITerm [lindex $tie_high 1]] connect $high
    place_next $inst
    lappend held $inst

    # the flop stays free of dont_touch, since the tree builder must reach its clock pin
    set inst [odb::dbInst_create $block $flop_master ${prefix}_flop]
    [$inst findITerm CLK] connect $clock
    [$inst findITerm D] connect $low
    [$inst findITerm RESET_B] connect $high
    [$inst findITerm SCE] connect $scan_enable
    place_next $inst
    set spare_area [expr {$spare_area + $flop_area}]

    for {set copy 0} {$copy < $copies} {incr copy} {
        foreach {kind name} $mix {
            set inst [odb::dbInst_create $block [$db findMaster $name] ${prefix}_${kind}_$copy]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $low
                }
            }
            place_next $inst
            lappend held $inst
        }
        set spare_area [expr {$spare_area + $mix_area}]
    }
    lappend held $low $high
}

# supplies first, since global_connect skips cells and nets under dont_touch
global_connect
foreach object $held {
    $object setDoNotTouch 1
}

set handle [open $build_dir/spares.rpt w]
puts $handle [format "tiles %d\ncopies %d\ncell_area %.1f\nspare_area %.1f\nshare_pct %.2f" \
    [llength $tiles] $copies $cell_area $spare_area [expr {100.0 * $spare_area / $cell_area}]]
close $handle
puts [format "spares: %d clusters, %.0f um2, %.2f%% of the cell area" [llength $tiles] $spare_area [expr {100.0 * $spare_area / $cell_area}]]

stage_done 4_spares
