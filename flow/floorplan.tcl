source flow/config.tcl
set_thread_count $threads
read_db $build_dir/1_scan.odb
read_libraries
read_constraints
check_constrained 1

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc to_dbu {microns} {
    return [expr {round($microns * $::dbu)}]
}
proc to_um {units} {
    return [expr {$units / double($::dbu)}]
}

# areas from the scan netlist, before any buffering
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# The outline is fixed at RTL freeze, so later netlist changes do not move the die.
lassign $die_size die_width die_height
lassign $core_margin mx my
set core_width [expr {$die_width - 2 * $mx}]
set core_height [expr {$die_height - 2 * $my}]
if {abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6 ||
    abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6} {
    error "outline $die_size leaves a core off the site and row grid"
}
set kw $keepout_width_share
set kh $keepout_height_share
set core_x0 $mx
set core_y0 $my
set core_x1 [expr {$mx + $core_width}]
set core_y1 [expr {$my + $core_height}]

# keep-out in the southwest corner, on the site and row grid
set keepout_x [expr {$mx + ceil(($kw * $die_width - $mx) / $site_width) * $site_width}]
set keepout_y [expr {$my + ceil(($kh * $die_height - $my) / $row_height) * $row_height}]
set keepout_area [expr {($keepout_x - $core_x0) * ($keepout_y - $core_y0)}]
set free_area [expr {$core_width * $core_height - $keepout_area}]
puts [format "outline %.2f x %.2f um, core %.2f x %.2f um, keep-out %.2f x %.2f um (%.1f%% of the die)" \
    $die_width $die_height $core_width $core_height $keepout_x $keepout_y \
    [expr {100.0 * $keepout_x * $keepout_y / ($die_width * $die_height)}]]
puts [format "cells %.0f um2, macros %.0f um2, utilization %.1f%% of %.0f um2" \
    $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $free_area}] $free_area]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# Rows start east of the keep-out up to one row above its top. A cell's wells, taps and Metal1 rails reach
# 0.24 um past its outline, so cells in a row that touches the keep-out would put shapes inside it:
# the first row above it stays clear over its width, and rows beside it start $keepout_sites sites east of it.
set site [[lindex [$block getRows] 0] getSite]
set keepout_x_dbu [to_dbu $keepout_x]
set keepout_y_dbu [to_dbu $keepout_y]
set site_width_dbu [$site getWidth]
set rows_x_dbu [expr {$keepout_x_dbu + $keepout_sites * $site_width_dbu}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $keepout_y_dbu + [to_dbu $row_height]} {
        continue
    }
    set name [$row getName]
    set orient [$row getOrient]
    set y [$box yMin]
    set count [expr {([$box xMax] - $rows_x_dbu) / $site_width_dbu}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $rows_x_dbu $y $orient HORIZONTAL $count $site_width_dbu
}

# keep-out: no cells and no metal of the block
create_blockage -region [list $core_x0 $core_y0 $keepout_x $keepout_y]
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer 0 0 $keepout_x_dbu $keepout_y_dbu
    }
}

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# macros by master and instance name
set roles {}
foreach inst $macros {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set role ""
    if {$master eq "RM_IHPSG13_2P_256x32_c2_bm_bist" && [string match *u_fft* $name] \
        && [regexp {bank\D*([0-3])} $name -> index]} {
        set role T$index
    } elseif {$master eq "RM_IHPSG13_1P_256x32_c2_bm_bist" && [string match *u_bin* $name] && [string match *held* $name]} {
        set role H
    } elseif {$master eq "RM_IHPSG13_1P_256x48_c2_bm_bist" && [string match *u_bin* $name] && [string match *coef* $name]} {
        set role C
    } elseif {$master eq "RM_IHPSG13_2P_256x16_c2_bm_bist" && [string match *u_ovl* $name]} {
        set role O
    } elseif {$master eq "RM_IHPSG13_2P_256x16_c2_bm_bist" && [string match *u_resid* $name]} {
        set role R
    }
    if {$role eq "" || [dict exists $roles $role]} {
        error "macro $name ($master) has no place of its own in the floorplan"
    }
    dict set roles $role $inst
}
foreach role {T0 T1 T2 T3 H C O R} {
    if {![dict exists $roles $role]} {
        error "no macro found for $role"
    }
}
proc macro_size {role} {
    set master [[dict get $::roles $role] getMaster]
    return [list [to_um [$master getWidth]] [to_um [$master getHeight]]]
}
lassign [macro_size T0] bank_width bank_height
lassign [macro_size O] buffer_width buffer_height
lassign [macro_size H] held_width held_height
lassign [macro_size C] coef_width coef_height

# Bank row: the west column, the banks and the gap between them must fit in the core with a clearance at the east end.
set bank_west [expr {$core_x0 + $west_column + $macro_clearance}]
set bank_east [expr {$bank_west + 2 * $bank_width + $bank_gap}]
puts [format "bank row %.1f um of %.1f um" [expr {$bank_east + $macro_clearance - $core_x0}] $core_width]
if {$bank_east + $macro_clearance > $core_x1} {
    error [format "the bank row needs %.1f um, the core is %.1f um wide" [expr {$bank_east + $macro_clearance - $core_x0}] $core_width]
}

# The lower banks stand one corridor above the keep-out, the upper ones against the north edge.
set lower_bank_y [expr {$keepout_y + $corridor}]
set upper_bank_y [expr {$core_y1 - $bank_height}]
set channel [expr {$upper_bank_y - $lower_bank_y - $bank_height}]
puts [format "engine channel %.1f um high" $channel]
if {$channel < 2 * $pin_channel + 40.0} {
    error [format "the engine channel is only %.1f um high" $channel]
}

# south band: O and R at its top, H and C at its bottom with the bin unit between them
set band_top $keepout_y
set held_x [expr {$keepout_x + $macro_clearance}]
set coef_x [expr {$held_x + $held_width + ($core_x1 - $macro_clearance - $coef_width - $held_x - $held_width) / 2.0}]
set places [dict create \
    T0 [list $bank_west $lower_bank_y MX] \
    T1 [list [expr {$bank_west + $bank_width + $bank_gap}] $lower_bank_y MX] \
    T2 [list $bank_west $upper_bank_y R0] \
    T3 [list [expr {$bank_west + $bank_width + $bank_gap}] $upper_bank_y R0] \
    O [list [expr {$keepout_x + $macro_clearance}] [expr {$band_top - $buffer_height}] MX] \
    R [list [expr {$core_x1 - $macro_clearance - $buffer_width}] [expr {$band_top - $buffer_height}] R0] \
    H [list $held_x $core_y0 MX] \
    C [list $coef_x $core_y0 MX]]
dict for {role place} $places {
    lassign $place x y orient
    set inst [dict get $roles $role]
    set x_dbu [expr {[to_dbu $core_x0] + round(($x - $core_x0) / $site_width) * $site_width_dbu}]
    $inst setOrient $orient
    $inst setLocation $x_dbu [to_dbu $y]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "%-2s %-40s %6.1f %7.1f %s" $role [$inst getName] [to_um [$box xMin]] [to_um [$box yMin]] $orient]
}
check_macros

# Halos: no rows under or beside a macro. The strips in front of the bank pins carry partial blockages, which the
# detailed placer leaves empty, so the read buses reach their registers on free tracks.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach role {T0 T1 T2 T3} {
    set box [[dict get $roles $role] getBBox]
    set x0 [to_um [$box xMin]]
    set x1 [to_um [$box xMax]]
    if {[lindex [dict get $places $role] 2] eq "MX"} {
        set y0 [expr {[to_um [$box yMax]] + $macro_halo}]
        set y1 [expr {$y0 + $pin_channel}]
    } else {
        set y1 [expr {[to_um [$box yMin]] - $macro_halo}]
        set y0 [expr {$y1 - $pin_channel}]
    }
    create_blockage -region [list $x0 $y0 $x1 $y1] -max_density $pin_channel_density
}

# The engine's signals to the south band run down the gap between the lower banks. With logic in an 80 um gap,
# global routing overflowed at its mouths, so the gap is wider and blocked. The detailed placer keeps cells out
# of every placement blockage, so the cap only eases global placement and the gap stays empty.
set lower_west [[dict get $roles T0] getBBox]
set lower_east [[dict get $roles T1] getBBox]
create_blockage -region [list [to_um [$lower_west xMax]] [to_um [$lower_west yMin]] \
    [to_um [$lower_east xMin]] [to_um [$lower_west yMax]]] -max_density $gap_density

# pins by interface
proc ports {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return $names
}
set ahb_ports [ports {hclk hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hreadyout hrdata[*] hresp}]
set test_ports [ports {test_mode scan_en scan_in[*] scan_out[*]}]
set_io_pin_constraint -pin_names [ports {clk rst_n}] -region [format "left:%.2f-%.2f" [expr {$keepout_y + 2}] [expr {$keepout_y + 12}]]
set_io_pin_constraint -pin_names [ports {smp_valid smp_data[*]}] -region [format "left:%.2f-%.2f" [expr {$keepout_y + 16}] [expr {$keepout_y + 76}]] -group -order
set_io_pin_constraint -pin_names $test_ports -region [format "left:%.2f-%.2f" [expr {$keepout_y + 90}] [expr {$keepout_y + 190}]] -group -order
set_io_pin_constraint -pin_names $ahb_ports -region [format "top:%.2f-%.2f" [expr {$core_x0 + 10}] [expr {$core_x0 + $west_column}]] -group -order
set residual_y [expr {$band_top - $buffer_height - $macro_clearance}]
set_io_pin_constraint -pin_names [ports {res_valid res_data[*]}] -region [format "right:%.2f-%.2f" [expr {$residual_y - 80}] $residual_y] -group -order
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 1.0

# floorplan figures for the later stages and the layout check
set handle [open $build_dir/floorplan.rpt w]
foreach name {die_width die_height core_x0 core_y0 core_x1 core_y1 keepout_x keepout_y cell_area macro_area free_area channel} {
    puts $handle [format "%s %.3f" $name [set $name]]
}
dict for {role inst} $roles {
    puts $handle "macro $role [$inst getName]"
}
close $handle

stage_done 2_floorplan
