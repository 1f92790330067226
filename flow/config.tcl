# design
set design_name icc
if {[info exists ::env(ICC_DESIGN_JSON)]} {
    set design_json $::env(ICC_DESIGN_JSON)
} else {
    set design_json design.json
}
if {[info exists ::env(ICC_BUILD)]} {
    set build_dir $::env(ICC_BUILD)
} else {
    set build_dir build/icc
}
set threads 12

# kit views, the same ones that sign-off reads
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set corner_names {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C}
set macro_corner_names {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C}
set macro_masters {
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x48_c2_bm_bist
    RM_IHPSG13_2P_256x16_c2_bm_bist
}

proc cell_lib {corner} {
    global platform_dir corner_names
    return $platform_dir/lib/sg13g2_stdcell_[dict get $corner_names $corner].lib
}

# the platform folder holds some of the macros, the kit's memory folder all of them
proc macro_view {master kind {corner slow}} {
    global platform_dir sram_dir macro_corner_names
    if {$kind eq "lef"} {
        set name $master.lef
    } else {
        set name ${master}_[dict get $macro_corner_names $corner].lib
    }
    foreach dir [list $platform_dir/$kind $sram_dir/$kind] {
        if {[file exists $dir/$name]} {
            return $dir/$name
        }
    }
    error "no $kind view of $master"
}

# The 256x48 view gives its outputs a load limit of 6.4e-14 in pF, a unit slip for 64 fF that stops the resizer.
# The flow reads a copy with the limit of the other memories, 0.064 pF; sign-off keeps the kit's view.
proc macro_libs {corner} {
    global macro_masters build_dir
    set libs {}
    foreach master $macro_masters {
        set lib [macro_view $master lib $corner]
        set handle [open $lib]
        set text [read $handle]
        close $handle
        if {[string first {max_capacitance  : "6.4e-14"} $text] >= 0} {
            file mkdir $build_dir/views
            set lib $build_dir/views/[file tail $lib]
            set handle [open $lib w]
            puts -nonewline $handle [string map {{max_capacitance  : "6.4e-14"} {max_capacitance : 0.064}} $text]
            close $handle
        }
        lappend libs $lib
    }
    return $libs
}

# synthesis
# the platform's dont-use list; clock gates come only from icc_clock_gate in the RTL
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set abc_driver sg13g2_buf_4
set abc_load_ff 6.0
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set buffer_cell {sg13g2_buf_1 A X}

# scan
set scan_twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_chains {clk 7 hclk 1}
set sync_modules {icc_sync icc_reset_sync icc_reset_copy}

# floorplan
# The outline was fixed at RTL freeze: 1.6 to 1 at 53% starting utilization of the frozen netlist,
# on the site and row grid of the core margins below.
set die_size {2395.20 1496.88}
set target_utilization 0.53
set utilization_tolerance 1.0
set aspect_ratio 1.6
set keepout_width_share 0.25
set keepout_height_share 0.4
# rows lie on a 3.78 um grid from the die origin, tracks on 0.48 um
set core_margin {10.08 11.34}
set site_width 0.48
set row_height 3.78
set west_column 500.0
set macro_clearance 20.0
set bank_gap 120.0
set corridor 80.0
set macro_halo 10.0
set pin_channel 24.0
set pin_channel_density 50
# density in the bank gap, and sites between the keep-out and the rows beside it
set gap_density 10
set keepout_sites 2

# power grid: width, pitch for each net and offset from the core's or the macro's lower left corner, in um
set rail_width 0.44
set strap_metal5 {width 2.0 pitch 90.72 offset 1.89}
set strap_topmetal1 {width 2.2 pitch 37.8 offset 18.0}
set macro_strap_metal5 {width 2.0 pitch 20.0 offset 5.0}

# feed points of the drop analysis, where the chip's TopMetal2 straps of each net cross the block
set supply_volts 1.2
set feed_pitch 200.0
set feed_offset 100.0

# clock budgets at every corner, from the specification: skew among the registers of a clock and the latest
# insertion delay, in ns
set clock_budgets {clk {skew 0.3 insertion 3.0} hclk {skew 0.5 insertion 3.0}}

# placement
set place_density 0.62
set spare_tile 100.0
set spare_share 0.02

# views for an openroad session: the slow corner times setup, the fast one hold
proc read_lefs {} {
    global tech_lef cell_lef macro_masters
    read_lef $tech_lef
    read_lef $cell_lef
    foreach master $macro_masters {
        read_lef [macro_view $master lef]
    }
}

proc read_libraries {} {
    define_corners slow fast
    foreach corner {slow fast} {
        read_liberty -corner $corner [cell_lib $corner]
        foreach lib [macro_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
}

# The flow reads the functional constraints with the test inputs left free, so that shift paths are repaired as well.
# A constraint that matches nothing stops the stage.
proc read_constraints {} {
    tee -variable log -quiet {read_sdc constraints/icc_func.sdc}
    if {[regexp {(?:WARNING|ERROR)[^\n]*} $log message]} {
        error "constraints: $message"
    }
    unset_case_analysis [get_ports {test_mode scan_en}]
    source $::platform_dir/setRC.tcl
    calibrate_wire_rc
}

# The platform's wire capacitance read 17% under the slow-corner extraction of the routed layout, over a sample
# of 3,516 nets of 2 to 16 pins (scripts/rc_calibration.tcl), so placement and global route scale it by 1.17.
# Resistance was not compared and stays as the platform gives it.
set wire_cap_scale 1.17
proc calibrate_wire_rc {} {
    set scale $::wire_cap_scale
    set_wire_rc -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $scale}]
    set_wire_rc -clock -resistance 2.48603E-03 -capacitance [expr {1.44812E-04 * $scale}]
    set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance [expr {1.69121E-04 * $scale}]
    set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance [expr {1.82832E-04 * $scale}]
    set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance [expr {1.66454E-04 * $scale}]
    set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance [expr {8.57431E-05 * $scale}]
}

# Scan data pins stay open, and so unconstrained, until the chains are stitched after global placement.
proc check_constrained {{open_scan_data 0}} {
    tee -variable log -quiet {check_setup -verbose -unconstrained_endpoints -no_clock}
    set misses {}
    foreach line [split $log "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string match "Warning: There are*" $line]} {
            continue
        }
        if {$open_scan_data && [string match */SCD $line]} {
            continue
        }
        lappend misses $line
    }
    if {[llength $misses]} {
        error "unconstrained: [llength $misses] endpoints, such as [lrange $misses 0 9]"
    }
}

# a macro must sit inside the core, on the manufacturing grid, clear of the keep-out and of every other macro
proc check_macros {} {
    set block [ord::get_db_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$block getCoreArea]
    set keepouts {}
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
            lappend keepouts [$blockage getBBox]
        }
    }
    set boxes {}
    set misses {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend misses "$name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend misses "$name leaves the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            lappend misses "$name is off the manufacturing grid"
        }
        foreach other [concat $boxes $keepouts] {
            if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
                lappend misses "$name overlaps another macro or the keep-out"
            }
        }
        lappend boxes $box
    }
    if {[llength $misses]} {
        error "illegal macros: [join $misses {; }]"
    }
}

# every supply pin of every cell on a supply net
proc check_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
                incr open
                if {$open <= 5} {
                    puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
    }
    if {$open > 0} {
        error "$open supply pins are unconnected"
    }
}

# Spare flops are left free for the tree builder, which stops on a dont_touch flop, but held through repairs,
# since an upsized spare flop overlaps its neighbours in the packed cluster.
proc hold_spare_flops {held} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_*_flop [$inst getName]]} {
            $inst setDoNotTouch $held
        }
    }
}

proc stage_done {name} {
    global build_dir
    write_db $build_dir/$name.odb
    puts "stage $name written"
}
