source flow/config.tcl
source flow/eco_b0_netlist.tcl
source flow/eco_b0_match.tcl
source flow/eco_b0_hops.tcl
source flow/eco_b0_loads.tcl
set_thread_count $threads
if {[info exists ::env(ICC_B0_BUILD)]} {
    set out_dir $::env(ICC_B0_BUILD)
} else {
    set out_dir build/b0
}
set work_dir $out_dir/patch
file mkdir $work_dir $out_dir/logs

read_db $build_dir/6_final.odb
read_libraries
set block [ord::get_db_block]
set liberty [cell_lib slow]
set cell_functions [read_cell_functions $liberty]

# A0 as read, for the placement check and the touched wires
set placed {}
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [cell_state $inst]
}
set terms_before [net_terms $block]

# registers and pins of the change, by name
set coef_macro u_bin.u_coef.u_macro
set coef_pins {A_WEN A_MEN}
set update_start_reg u_bin.update_start_reg
set update_we_reg u_bin.update_we_reg
set energy_regs {}
set limit_regs {}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend energy_regs "u_resid.err_energy\[[expr {$bit + 24}]\]_reg"
    lappend limit_regs "u_regs.elimit\[$bit\]_reg"
}
set status_bits {
    {u_regs.sticky[0]_reg u_regs.rsp_rdata[8]_reg}
    {u_regs.sticky[1]_reg u_regs.rsp_rdata[9]_reg}
    {u_regs.sticky[2]_reg u_regs.rsp_rdata[10]_reg}
}
set flag_read_reg u_regs.rsp_rdata[11]_reg
set spare_limit 30

# A0's timing on its own extraction, for the choice of the select's nets and of the spares
set ::clock_tree_built 1
read_constraints
# test_mode and scan_en are static in both sign-off modes, so paths from them are left out, as in the flow's
# other stages; without this the stage's whole-design figures read the scan enable's tree against the
# functional clock (-3.35 ns at u_ahb.req_wdata[30]_reg/SCE on the release layout).
set_false_path -from [get_ports {test_mode scan_en}]
# A0's own extraction of its final database, which the timing ECO writes beside it
foreach corner {slow fast} {
    set spef $build_dir/parasitics_6_final/handoff/${design_name}_$corner.spef
    if {![file exists $spef]} {
        error "no extraction of A0 at $spef"
    }
    read_spef -corner $corner $spef
}

# STATUS read select and clear, by function
lassign [match_status_nets $status_bits $work_dir $liberty] select_literals clear_literal
puts "eco: STATUS read select as [join [lmap literal $select_literals {literal_text $literal}] { & }],\
 its clear as [literal_text $clear_literal]"

# Cells between update_we and the memory's enables that also serve other loads (the address and data
# multiplexers) are copied with the gated update_we; cells that serve only the enables are rewired in place.
set we_net [pin_net $update_we_reg Q]
set fanout {}
set queue [list $we_net]
while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [dict exists $fanout [$inst getName]]} {
            continue
        }
        set output [output_iterm $inst]
        if {$output ne "" && [combinational [[$inst getMaster] getName] [[$output getMTerm] getName]]
            && [$output getNet] ne "NULL"} {
            dict set fanout [$inst getName] 1
            lappend queue [$output getNet]
        }
    }
}
set macro [find_inst $coef_macro]
set sink_iterms {}
set sink_nets {}
foreach pin $coef_pins {
    set iterm [$macro findITerm $pin]
    lappend sink_iterms $iterm
    lappend sink_nets [$iterm getNet]
}
lassign [trace_cone $sink_nets] enable_order enable_inputs
set path {}
foreach inst $enable_order {
    if {[dict exists $fanout [$inst getName]]} {
        lappend path $inst
    }
}
set exclusive [lmap inst $path {$inst getName}]
set changed 1
while {$changed} {
    set changed 0
    foreach inst $path {
        if {[$inst getName] ni $exclusive} {
            continue
        }
        foreach iterm [[[output_iterm $inst] getNet] getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getInst] getName] ni $exclusive && $iterm ni $sink_iterms} {
                set exclusive [lsearch -all -inline -not -exact $exclusive [$inst getName]]
                set changed 1
                break
            }
        }
    }
}
set shared {}
foreach inst $path {
    if {[$inst getName] ni $exclusive} {
        lappend shared $inst
    }
}
puts "eco: [llength $path] cells from update_we to the enables, [llength $shared] shared and copied"

# frontier: inputs of the rewired cells and enable pins that take a changed net
set frontier {}
foreach net [concat [list $we_net] [lmap inst $shared {[output_iterm $inst] getNet}]] {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ([[$iterm getInst] getName] in $exclusive || $iterm in $sink_iterms)} {
            dict lappend frontier [$net getName] $iterm
        }
    }
}

# patch netlist for Yosys: the comparator as placed spares would build it, the rest as logic
set ports {}
proc port {name net_name} {
    global ports
    dict set ports $name $net_name
    return $name
}
proc expression {function connections} {
    regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {[dict get $connections &]} body
    return "([string map {! ~ * & + |} [subst $body]])"
}

set body {}
for {set bit 0} {$bit < 8} {incr bit} {
    port energy_$bit [[pin_net [lindex $energy_regs $bit] Q] getName]
    port limit_$bit [[pin_net [lindex $limit_regs $bit] Q] getName]
}
port update_start [[pin_net $update_start_reg Q] getName]
port update_we [$we_net getName]
set select_terms {}
foreach literal $select_literals {
    lassign $literal net_name polarity
    set name [port select_[llength $select_terms] $net_name]
    lappend select_terms [expr {$polarity ? $name : "~$name"}]
}
lassign $clear_literal net_name polarity
set read_clear [expr {$polarity ? [port clear_net $net_name] : "~[port clear_net $net_name]"}]
port rdata_a0 [[pin_net $flag_read_reg D] getName]
# The flops' Q drives the scan chain, so the patch reads their Q_N alone, which also spares ABC two inverters.
# The compare flop is read at Q all the same, because its Q_N would cost the patch two more gates.
foreach name {exceeds_q suppress_q_n skipped_q_n} {
    port $name ""
}

# Every flop resets to 0, so synthesis stores a register bit that resets to 1 inverted: ELIMIT, which resets to
# 0xFF, is held as its complement, while ERR_ENERGY resets to 0 and is held as it is. The comparator reads each
# limit bit at its true polarity, which for a complement turns the equality into a difference and frees bit 0's
# inverter.
set limit_reset 0xFF
foreach register [concat $energy_regs $limit_regs] {
    if {![string match sg13g2_sdfrbp* [[[find_inst $register] getMaster] getName]]} {
        error "$register is not a flop that resets to 0, so its polarity is unknown"
    }
}
set limit_inverted {}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend limit_inverted [expr {($limit_reset >> $bit) & 1}]
}
if {[lindex $limit_inverted 0]} {
    lappend body "  sg13g2_and2_1 compare_above_0 (.A(energy_0), .B(limit_0), .X(above_0));"
} else {
    lappend body "  sg13g2_inv_1 compare_limit_0 (.A(limit_0), .Y(limit_0_n));"
    lappend body "  sg13g2_and2_1 compare_above_0 (.A(energy_0), .B(limit_0_n), .X(above_0));"
}
for {set bit 1} {$bit < 8} {incr bit} {
    set below [expr {$bit - 1}]
    lappend body "  sg13g2_xnor2_1 compare_equal_$bit (.A(energy_$bit), .B(limit_$bit), .Y(equal_$bit));"
    if {[lindex $limit_inverted $bit]} {
        lappend body "  sg13g2_mux2_1 compare_above_$bit (.A0(above_$below), .A1(energy_$bit), .S(equal_$bit), .X(above_$bit));"
    } else {
        lappend body "  sg13g2_mux2_1 compare_above_$bit (.A0(energy_$bit), .A1(above_$below), .S(equal_$bit), .X(above_$bit));"
    }
}
set select "([join $select_terms { & }])"
lappend body "  assign exceeds_d = above_7;"
lappend body "  assign suppress_d = update_start ? exceeds_q : ~suppress_q_n;"
lappend body "  assign skipped_d = (~skipped_q_n & ~($read_clear)) | (update_start & exceeds_q);"
# The A0 read data, late in its cycle, passes one OR of its own.
lappend body "  assign status_shown = ~skipped_q_n & $select;"
lappend body "  sg13g2_or2_1 status_read (.A(rdata_a0), .B(status_shown), .X(rdata_d));"
lappend body "  assign gated_we = update_we & suppress_q_n;"

set copies [dict create [$we_net getName] gated_we]
set index 0
foreach inst $shared {
    set output [output_iterm $inst]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set name [[$iterm getNet] getName]
        if {[dict exists $copies $name]} {
            dict set connections [[$iterm getMTerm] getName] [dict get $copies $name]
        } else {
            dict set connections [[$iterm getMTerm] getName] [port side_$index $name]
            incr index
        }
    }
    set function [dict get $cell_functions [[$inst getMaster] getName] [[$output getMTerm] getName]]
    dict set copies [[$output getNet] getName] copy_$index
    lappend body "  assign copy_$index = [expression $function $connections];"
    incr index
}
set outputs {exceeds_d suppress_d skipped_d rdata_d}
set enable_sinks {}
set index 0
dict for {name iterms} $frontier {
    lappend body "  assign enable_$index = [dict get $copies $name];"
    lappend outputs enable_$index
    dict set enable_sinks enable_$index $iterms
    incr index
}
set handle [open $work_dir/patch.v w]
puts $handle "module b0_patch ([join [concat [dict keys $ports] $outputs] {, }]);"
foreach name [dict keys $ports] {
    puts $handle "  input $name;"
}
foreach name $outputs {
    puts $handle "  output $name;"
}
foreach line $body {
    if {[regexp {assign (\w+) =} $line -> name] || [regexp {\.[XY]\((\w+)\)} $line -> name]} {
        if {$name ni $outputs} {
            puts $handle "  wire $name;"
        }
    }
}
puts $handle [join $body "\n"]
puts $handle "endmodule"
close $handle

# Every cell outside the spare mix is barred. ABC needs a buffer to map, and any that it leaves is a wire.
set mix {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_and2_1 sg13g2_or2_1 sg13g2_xnor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1
    sg13g2_mux2_1 sg13g2_inv_1}
set barred {}
foreach master [dict keys $cell_functions] {
    if {$master ni $mix && $master ne "sg13g2_buf_1"} {
        lappend barred -dont_use $master
    }
}
set handle [open $work_dir/patch.ys w]
puts $handle "read_liberty -lib $liberty"
puts $handle "read_verilog $work_dir/patch.v"
puts $handle "hierarchy -top b0_patch"
puts $handle "synth -top b0_patch -flatten"
puts $handle "abc -liberty $liberty $barred"
puts $handle "opt_clean -purge"
puts $handle "stat"
puts $handle "write_verilog -noattr $work_dir/patch_mapped.v"
close $handle
exec yosys -q -l $work_dir/patch.log -s $work_dir/patch.ys >@ stdout 2>@ stderr

# mapped cells and the wires that Yosys aliases
set handle [open $work_dir/patch_mapped.v]
set text [read $handle]
close $handle
set cells {}
set alias {}
foreach {all master name body} [regexp -all -inline {(sg13g2_\w+)\s+(\S+)\s*\(([^;]*)\);} $text] {
    set pins {}
    foreach {all pin signal} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
        dict set pins $pin [string trim $signal]
    }
    if {$master eq "sg13g2_buf_1"} {
        dict set alias [dict get $pins X] [dict get $pins A]
    } else {
        lappend cells [list $master [string trim $name] $pins]
    }
}
foreach {all target source} [regexp -all -inline {assign\s+(\S+)\s*=\s*([^;]+);} $text] {
    dict set alias $target [string trim $source]
}
proc resolve {signal} {
    global alias
    while {[dict exists $alias $signal]} {
        set signal [dict get $alias $signal]
    }
    if {[regexp {'} $signal]} {
        error "the patch maps $signal to a constant"
    }
    return $signal
}
puts "eco: the patch maps to [llength $cells] gates and 3 flops"

# The select reads A0 nets whose own paths then carry the patch's wire as well: on 4bb464c's A0, 215 um added to
# _064286_, an sg13g2_nand2_2 with 0.637 ns of slack, made A0's path from u_regs.coef_req_reg to
# u_regs.rsp_rdata[0]_reg miss by 0.153 ns. A select net whose driver has under 1 ns of slack on A0's extraction
# is therefore read through a free and2 spare with both inputs on it, which the choice places beside the driver.
foreach signal [lsort [dict keys $ports]] {
    if {![string match select_* $signal]} {
        continue
    }
    set slack [net_driver_slack $block [dict get $ports $signal]]
    if {$slack >= 1.0} {
        continue
    }
    set tap ${signal}_a0
    dict set ports $tap [dict get $ports $signal]
    dict unset ports $signal
    lappend cells [list sg13g2_and2_1 tap_$signal [dict create A $tap B $tap X $signal]]
    puts [format "eco: select net %s (driver slack %.3f ns) read through a spare and2" [dict get $ports $tap] $slack]
}
set gates [expr {[llength $cells] + 3}]
if {$gates > $spare_limit} {
    error "the patch needs $gates spare cells, over $spare_limit"
}

# free spares of each kind, and spare flops on an ungated clk leaf
set spares_free {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
        continue
    }
    set master [[$inst getMaster] getName]
    if {[string match *_flop $name]} {
        set free 1
        foreach pin {D RESET_B} {
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL" || ![regexp {^spare_\d+_\d+_(low|high)$} [$net getName]]} {
                set free 0
            }
        }
        set clock_net [[$inst findITerm CLK] getNet]
        if {$free && $clock_net ne "NULL" && [clock_root $clock_net] eq "clk"} {
            dict lappend spares_free $master $inst
        }
    } elseif {[free_spare $inst]} {
        dict lappend spares_free $master $inst
    }
}

set spare_pool $spares_free

# A late clock at a flop leaves its D path more time, so the choice reads each spare flop's clock latency.
set flop_latency {}
foreach inst [dict get $spare_pool sg13g2_sdfrbp_1] {
    dict set flop_latency $inst [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
}

# first choice: flops beside the registers that they serve, the compare flop between the top bits that the
# comparator's last stage reads
lassign [inst_centre [find_inst $update_we_reg]] x y
set suppress_flop [take_spare sg13g2_sdfrbp_1 $x $y]
lassign [inst_centre [find_inst $flag_read_reg]] x y
set skipped_flop [take_spare sg13g2_sdfrbp_1 $x $y]
lassign [inst_centre [find_inst [lindex $energy_regs 7]]] energy_x energy_y
lassign [inst_centre [find_inst [lindex $limit_regs 7]]] limit_x limit_y
set exceeds_flop [take_spare sg13g2_sdfrbp_1 [expr {($energy_x + $limit_x) / 2}] [expr {($energy_y + $limit_y) / 2}]]

# gates from the loads back, each on the free spare nearest its placed loads and drivers
set driver_of {}
foreach cell $cells {
    lassign $cell master name pins
    dict for {pin signal} $pins {
        if {$pin in {Y X}} {
            dict set driver_of [resolve $signal] $name
        }
    }
}
set sink_places [dict create exceeds_d [list $exceeds_flop] suppress_d [list $suppress_flop] \
    skipped_d [list $skipped_flop] rdata_d [list [find_inst $flag_read_reg]]]
dict for {name iterms} $enable_sinks {
    dict set sink_places $name [lmap iterm $iterms {$iterm getInst}]
}
set flop_outputs [dict create exceeds_q $exceeds_flop suppress_q $suppress_flop suppress_q_n $suppress_flop \
    skipped_q $skipped_flop skipped_q_n $skipped_flop]
set assigned {}
set remaining $cells
while {[llength $remaining]} {
    set progress 0
    foreach cell $remaining {
        lassign $cell master name pins
        set output [resolve [expr {[dict exists $pins Y] ? [dict get $pins Y] : [dict get $pins X]}]]
        set places {}
        set ready 1
        foreach other $cells {
            lassign $other other_master other_name other_pins
            dict for {pin signal} $other_pins {
                if {$pin ni {Y X} && [resolve $signal] eq $output} {
                    if {![dict exists $assigned $other_name]} {
                        set ready 0
                    } else {
                        lappend places [dict get $assigned $other_name]
                    }
                }
            }
        }
        if {!$ready} {
            continue
        }
        foreach port_name $outputs {
            if {[resolve $port_name] eq $output} {
                lappend places {*}[dict get $sink_places $port_name]
            }
        }
        dict for {pin signal} $pins {
            set signal [resolve $signal]
            if {$pin in {Y X}} {
                continue
            }
            if {[dict exists $flop_outputs $signal]} {
                lappend places [dict get $flop_outputs $signal]
            } elseif {[dict exists $ports $signal]} {
                set driver [net_driver [$block findNet [dict get $ports $signal]]]
                if {$driver ne ""} {
                    lappend places [$driver getInst]
                }
            }
        }
        set x 0
        set y 0
        foreach inst $places {
            lassign [inst_centre $inst] px py
            set x [expr {$x + $px / double([llength $places])}]
            set y [expr {$y + $py / double([llength $places])}]
        }
        dict set assigned $name [take_spare $master [expr {round($x)}] [expr {round($y)}]]
        set remaining [lsearch -all -inline -not -exact $remaining $cell]
        set progress 1
    }
    if {!$progress} {
        error "the patch has a loop outside its flops"
    }
}

# The first choice goes by distance alone and spreads the comparator over far clusters. It is refined on a cost
# of weighted wire and worst slack: each gate and flop moves to, or swaps with, a spare of its master near the
# median of its connected pins, and each cluster's share of the patch moves to another cluster, while the cost
# falls.
set micron [expr {double([$block getDbUnitsPerMicron])}]
set spare_xy {}
dict for {master insts} $spare_pool {
    foreach inst $insts {
        lassign [inst_centre $inst] x y
        dict set spare_xy $inst [list [expr {$x / $micron}] [expr {$y / $micron}]]
    }
}

# patch nets: driver and loads among gates and flops
set object_master {}
set net_driver {}
set net_loads {}
set gate_inputs {}
foreach cell $cells {
    lassign $cell master name pins
    dict set object_master $name $master
    dict set gate_inputs $name {}
    dict for {pin signal} $pins {
        set signal [resolve $signal]
        if {$pin in {X Y}} {
            dict set net_driver $signal $name
            dict set gate_output $name $signal
        } else {
            dict lappend net_loads $signal $name
            dict lappend gate_inputs $name $signal
        }
    }
}
foreach {object prefix output} {update_exceeds exceeds q update_suppress suppress q_n update_skipped skipped q_n} {
    dict set object_master $object sg13g2_sdfrbp_1
    dict lappend net_loads [resolve ${prefix}_d] $object
    dict set flop_input $object [resolve ${prefix}_d]
    dict set net_driver ${prefix}_$output $object
}
set net_signals [lsort -unique [concat [dict keys $net_driver] [dict keys $net_loads]]]

# fixed pins: A0 pins of the boundary nets that stay, and the sinks of the outputs
set flag_d [[find_inst $flag_read_reg] findITerm D]
set moved_iterms [list $flag_d]
dict for {name iterms} $frontier {
    lappend moved_iterms {*}$iterms
}
set output_sinks [dict merge $enable_sinks [dict create rdata_d [list $flag_d]]]
proc iterm_point {iterm} {
    global micron
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [inst_centre [$iterm getInst]] x y
    }
    return [list [expr {$x / $micron}] [expr {$y / $micron}]]
}
# A0's own extent of each boundary net, the pins that the patch moves included, against which the patch's
# growth of the net is judged
set fixed_points {}
set fixed_length {}
set fixed_driver {}
set a0_length {}
foreach signal $net_signals {
    set points {}
    set a0_points {}
    if {[dict exists $ports $signal] && [dict get $ports $signal] ne ""} {
        foreach iterm [[$block findNet [dict get $ports $signal]] getITerms] {
            lappend a0_points [iterm_point $iterm]
            if {$iterm ni $moved_iterms} {
                lappend points [iterm_point $iterm]
            }
        }
        dict set fixed_driver $signal 1
    }
    set extent 0.0
    if {[llength $a0_points]} {
        set xs [lmap point $a0_points {lindex $point 0}]
        set ys [lmap point $a0_points {lindex $point 1}]
        set extent [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    }
    dict set a0_length $signal $extent
    dict for {name iterms} $output_sinks {
        if {[resolve $name] eq $signal} {
            foreach iterm $iterms {
                lappend points [iterm_point $iterm]
            }
        }
    }
    dict set fixed_points $signal $points
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set length 0.0
    if {[llength $points]} {
        set length [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    }
    dict set fixed_length $signal $length
}
set object_signals {}
foreach signal $net_signals {
    set objects [expr {[dict exists $net_loads $signal] ? [dict get $net_loads $signal] : {}}]
    if {[dict exists $net_driver $signal]} {
        lappend objects [dict get $net_driver $signal]
    }
    dict set net_objects $signal [lsort -unique $objects]
    foreach object [lsort -unique $objects] {
        dict lappend object_signals $object $signal
    }
}

# gates in evaluation order
set gate_order {}
set pending [dict keys $gate_inputs]
while {[llength $pending]} {
    set left {}
    foreach name $pending {
        set ready 1
        foreach signal [dict get $gate_inputs $name] {
            if {[dict exists $net_driver $signal] && [dict get $net_driver $signal] in $pending} {
                set ready 0
            }
        }
        if {$ready} {
            lappend gate_order $name
        } else {
            lappend left $name
        }
    }
    if {[llength $left] == [llength $pending]} {
        error "the patch has a loop outside its flops"
    }
    set pending $left
}

# Arrival at the patch's inputs, required time at its outputs and the slack of the A0 drivers that it loads come
# from A0's extraction, where a wire added to an A0 net must fit in its driver's slack. Inside the
# patch a stage takes 0.3 ns plus a delay for each um of net length, fitted to the slow corner's placement
# estimate of the first choices: 0.8 ps for the cells with a buffered output (mux2, and2, or2), 3 ps for xnor2,
# 2 ps for the other spares and the A0 drivers.
set stage_delay 0.3
set wire_delay 0.002
# On 4bb464c's A0, 215 um added to the STATUS read select _064286_ (an sg13g2_nand2_2 with 0.637 ns of slack on
# A0's extraction) cost A0's path from u_regs.coef_req_reg to u_regs.rsp_rdata[0]_reg 0.79 ns once routed,
# through the slower slew of every stage after it, so an A0 driver's slack is charged 4 ps for each um added.
set tap_delay 0.004
set drive_delay {sg13g2_mux2_1 0.0008 sg13g2_and2_1 0.0008 sg13g2_or2_1 0.0008 sg13g2_xnor2_1 0.003}
set flop_output_delay 0.6
set flop_required [expr {[get_property [get_clocks clk] period] - 0.2 - 0.4}]
set source_arrival {}
set driver_slack {}
foreach signal $net_signals {
    if {[dict exists $fixed_driver $signal]} {
        set driver [net_driver [$block findNet [dict get $ports $signal]]]
        set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
        dict set source_arrival $signal [expr {max([get_property $pin arrival_max_rise], \
            [get_property $pin arrival_max_fall])}]
        dict set driver_slack $signal [get_property $pin slack_max]
    }
}
set output_required {}
dict for {name iterms} $output_sinks {
    foreach iterm $iterms {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set required [expr {[get_property $pin slack_max] + max([get_property $pin arrival_max_rise], \
            [get_property $pin arrival_max_fall])}]
        set signal [resolve $name]
        if {![dict exists $output_required $signal] || $required < [dict get $output_required $signal]} {
            dict set output_required $signal $required
        }
    }
}

# cost: wire weighted 2 on the patch's own nets and 1 on the A0 nets that it joins, 1000 um for each ns by which
# the worst endpoint is late, and 20 um for each um of net over 450 um
set slew_length 450.0

# A0's STATUS read data has little slack after extraction, and the estimate read its path 0.86 ns better than
# routing did once the OR of bit 11 stood 456 um away (runs/b0_registered_compare.rst). Its two nets may grow by
# 60 um at most beyond A0's net to the register, so that the OR stays beside the register. (On 4bb464c's A0,
# whose read data buffer stands 517 um from the register, the limit counted from the buffer alone, and the OR
# stood beside the buffer with 501 um of new wire into the register's D, over the antenna ratio at 352.)
set tight_length {}
foreach name {rdata_a0 rdata_d} {
    dict set tight_length [resolve $name] 60.0
}
proc choice_cost {} {
    global net_signals net_objects fixed_points fixed_length fixed_driver place gate_order gate_inputs \
        net_driver gate_output stage_delay wire_delay slew_length choice_lengths choice_slack flop_input \
        flop_latency spare_of source_arrival output_required flop_output_delay flop_required object_master \
        drive_delay tight_length driver_slack tap_delay a0_length
    set wire 0.0
    set over 0.0
    set arrival {}
    set late -1e9
    foreach signal $net_signals {
        set xs {}
        set ys {}
        foreach point [dict get $fixed_points $signal] {
            lappend xs [lindex $point 0]
            lappend ys [lindex $point 1]
        }
        foreach object [dict get $net_objects $signal] {
            lassign [dict get $place $object] x y
            lappend xs $x
            lappend ys $y
        }
        set length [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        dict set choice_lengths $signal $length
        if {[dict exists $fixed_driver $signal]} {
            set wire [expr {$wire + $length}]
        } else {
            set wire [expr {$wire + 2 * $length}]
        }
        if {[dict exists $tight_length $signal]} {
            set limit [expr {max([dict get $fixed_length $signal], [dict get $a0_length $signal])
                + [dict get $tight_length $signal]}]
        } else {
            set limit [expr {max($slew_length, [dict get $fixed_length $signal])}]
        }
        set over [expr {$over + max(0.0, $length - $limit)}]
        if {[dict exists $source_arrival $signal]} {
            dict set arrival $signal [expr {[dict get $source_arrival $signal]
                + $wire_delay * ($length - [dict get $fixed_length $signal])}]
            # the wire added to an A0 net delays A0's own paths through its driver as well
            set late [expr {max($late, $tap_delay * max(0.0, $length - max([dict get $fixed_length $signal],
                [dict get $a0_length $signal])) - [dict get $driver_slack $signal])}]
        } elseif {[dict exists $net_driver $signal] && [dict exists $flop_input [dict get $net_driver $signal]]} {
            set latency [dict get $flop_latency [dict get $spare_of [dict get $net_driver $signal]]]
            dict set arrival $signal [expr {$latency + $flop_output_delay + $wire_delay * $length}]
        }
    }
    foreach name $gate_order {
        set start 0.0
        foreach signal [dict get $gate_inputs $name] {
            if {[dict exists $arrival $signal]} {
                set start [expr {max($start, [dict get $arrival $signal])}]
            }
        }
        set signal [dict get $gate_output $name]
        set master [dict get $object_master $name]
        set slope [expr {[dict exists $drive_delay $master] ? [dict get $drive_delay $master] : $wire_delay}]
        dict set arrival $signal [expr {$start + $stage_delay + $slope * [dict get $choice_lengths $signal]}]
    }
    dict for {object signal} $flop_input {
        set required [expr {[dict get $flop_latency [dict get $spare_of $object]] + $flop_required}]
        set late [expr {max($late, [dict get $arrival $signal] - $required)}]
    }
    dict for {signal required} $output_required {
        set late [expr {max($late, [dict get $arrival $signal] - $required)}]
    }
    set choice_slack [expr {-$late}]
    return [expr {$wire + 1000.0 * $late + 20.0 * $over}]
}

proc occupy {object spare} {
    global place holder spare_of spare_xy
    dict set place $object [dict get $spare_xy $spare]
    dict set holder $spare $object
    dict set spare_of $object $spare
}

# move an object to a spare, and the spare's holder, if any, to the object's old spare
proc exchange {object spare} {
    global holder spare_of
    set home [dict get $spare_of $object]
    set other [expr {[dict exists $holder $spare] ? [dict get $holder $spare] : ""}]
    dict unset holder $home
    occupy $object $spare
    if {$other ne ""} {
        occupy $other $home
    }
    return $home
}

proc nearest_spares {master x y count} {
    global spare_pool spare_xy
    set ranked {}
    foreach inst [dict get $spare_pool $master] {
        lassign [dict get $spare_xy $inst] sx sy
        lappend ranked [list [expr {abs($sx - $x) + abs($sy - $y)}] $inst]
    }
    return [lmap entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]] {lindex $entry 1}]
}

proc added_wire {} {
    global choice_lengths fixed_length
    set total 0.0
    dict for {signal length} $choice_lengths {
        set total [expr {$total + $length - [dict get $fixed_length $signal]}]
    }
    return $total
}

proc median {values} {
    set values [lsort -real $values]
    return [lindex $values [expr {[llength $values] / 2}]]
}

# clusters of the pool, so that a cluster's whole share of the patch can move at once
set cluster_spares {}
set cluster_centre {}
dict for {inst xy} $spare_xy {
    regexp {^(spare_\d+_\d+)_} [$inst getName] -> cluster
    dict set spare_cluster $inst $cluster
    dict set cluster_spares $cluster [[$inst getMaster] getName] $inst
    dict set cluster_centre $cluster $xy
}

proc move_cluster {from to} {
    global holder cluster_spares object_master
    foreach spare [dict values [dict get $cluster_spares $from]] {
        if {[dict exists $holder $spare]} {
            set object [dict get $holder $spare]
            set master [dict get $object_master $object]
            if {[dict exists $cluster_spares $to $master]} {
                exchange $object [dict get $cluster_spares $to $master]
            }
        }
    }
}

set place {}
set holder {}
set spare_of {}
dict for {name inst} $assigned {
    occupy $name $inst
}
occupy update_exceeds $exceeds_flop
occupy update_suppress $suppress_flop
occupy update_skipped $skipped_flop
choice_cost
set first_wire [added_wire]
set first_slack $choice_slack

# descent by single moves and cluster moves until neither lowers the cost
proc descend {} {
    global object_master object_signals fixed_points net_objects place holder spare_of spare_cluster \
        cluster_centre
    set cost [choice_cost]
    for {set pass 0} {$pass < 40} {incr pass} {
        set improved 0
        foreach object [dict keys $object_master] {
            set xs {}
            set ys {}
            foreach signal [dict get $object_signals $object] {
                foreach point [dict get $fixed_points $signal] {
                    lappend xs [lindex $point 0]
                    lappend ys [lindex $point 1]
                }
                foreach other [dict get $net_objects $signal] {
                    if {$other ne $object} {
                        lassign [dict get $place $other] x y
                        lappend xs $x
                        lappend ys $y
                    }
                }
            }
            set best ""
            set best_cost $cost
            foreach spare [nearest_spares [dict get $object_master $object] [median $xs] [median $ys] 8] {
                if {$spare eq [dict get $spare_of $object]} {
                    continue
                }
                set home [exchange $object $spare]
                set trial [choice_cost]
                exchange $object $home
                if {$trial < $best_cost - 1e-6} {
                    set best $spare
                    set best_cost $trial
                }
            }
            if {$best ne ""} {
                exchange $object $best
                set cost $best_cost
                set improved 1
            }
        }
        foreach from [lsort -unique [lmap spare [dict values $spare_of] {dict get $spare_cluster $spare}]] {
            lassign [dict get $cluster_centre $from] x y
            set best ""
            set best_cost $cost
            dict for {to centre} $cluster_centre {
                lassign $centre tx ty
                if {$to eq $from || abs($tx - $x) + abs($ty - $y) > 400} {
                    continue
                }
                set state [list $place $holder $spare_of]
                move_cluster $from $to
                set trial [choice_cost]
                lassign $state place holder spare_of
                if {$trial < $best_cost - 1e-6} {
                    set best $to
                    set best_cost $trial
                }
            }
            if {$best ne ""} {
                move_cluster $from $best
                set cost $best_cost
                set improved 1
            }
        }
        if {!$improved} {
            break
        }
    }
    return $cost
}

# The descent stops in the first local minimum, so it is restarted from a few random changes of the best
# choice, and the best of all is kept.
set best_cost [descend]
set best_state [list $place $holder $spare_of]
expr {srand(1)}
set objects [dict keys $object_master]
for {set round 0} {$round < 40} {incr round} {
    for {set kick 0} {$kick < 3} {incr kick} {
        set object [lindex $objects [expr {int(rand() * [llength $objects])}]]
        lassign [dict get $place $object] x y
        set spares [nearest_spares [dict get $object_master $object] $x $y 6]
        exchange $object [lindex $spares [expr {int(rand() * [llength $spares])}]]
    }
    set cost [descend]
    if {$cost < $best_cost - 1e-6} {
        set best_cost $cost
        set best_state [list $place $holder $spare_of]
    } else {
        lassign $best_state place holder spare_of
    }
}
choice_cost
puts [format "eco: spares chosen in %d restarts, patch wire %.0f um to %.0f um, worst slack estimate %.2f ns to %.2f ns" \
    $round $first_wire [added_wire] $first_slack $choice_slack]
foreach signal $net_signals {
    if {[dict get $choice_lengths $signal] > $slew_length} {
        puts [format "eco: net %s of the patch %.0f um, %.0f um of it in A0" $signal \
            [dict get $choice_lengths $signal] [dict get $fixed_length $signal]]
    }
}
foreach cell $cells {
    lassign $cell master name pins
    dict set assigned $name [dict get $spare_of $name]
}
set exceeds_flop [dict get $spare_of update_exceeds]
set suppress_flop [dict get $spare_of update_suppress]
set skipped_flop [dict get $spare_of update_skipped]
puts "eco: update_exceeds on [$exceeds_flop getName], update_suppress on [$suppress_flop getName],\
 update_skipped on [$skipped_flop getName]"

# A0 cones of the changed pins, for the proof of the patch
set a0_cones [export_cones [concat $sink_nets [list [$flag_d getNet]]] _a \
    [dict create [$we_net getName] we_gated]]

# routing layers and capacity as in the route stage
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
global_route -start_incremental

# nets of the patch: existing ones for the ports, new ones inside
proc patch_net {signal} {
    global ports block flop_nets
    set signal [resolve $signal]
    if {[dict exists $flop_nets $signal]} {
        return [dict get $flop_nets $signal]
    }
    if {[dict exists $ports $signal]} {
        return [$block findNet [dict get $ports $signal]]
    }
    set name b0_[string map {\\ "" " " "" . _ \[ _ \] ""} $signal]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

# The flops take the reset of the register that the RTL puts beside them, from the leaf of that reset's
# buffer tree nearest to them with room under the fanout limit of 8.
proc reset_net {flop reference} {
    global block cell_functions
    set net [pin_net $reference RESET_B]
    while {1} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            break
        }
        set master [[[$driver getInst] getMaster] getName]
        set pin [[$driver getMTerm] getName]
        if {![dict exists $cell_functions $master $pin] || [dict get $cell_functions $master $pin] ne "A"} {
            break
        }
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    set tree [list $net]
    set best [pin_net $reference RESET_B]
    set best_distance -1
    lassign [inst_centre $flop] fx fy
    for {set index 0} {$index < [llength $tree]} {incr index} {
        set net [lindex $tree $index]
        set loads 0
        set x 0
        set y 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            incr loads
            lassign [inst_centre [$iterm getInst]] px py
            set x [expr {$x + $px}]
            set y [expr {$y + $py}]
            set master [[[$iterm getInst] getMaster] getName]
            set output [output_iterm [$iterm getInst]]
            if {$output eq ""} {
                continue
            }
            set pin [[$output getMTerm] getName]
            if {[dict exists $cell_functions $master $pin] && [dict get $cell_functions $master $pin] eq "A"
                && [$output getNet] ne "NULL"} {
                lappend tree [$output getNet]
            }
        }
        if {$loads > 0 && $loads < 8} {
            set distance [expr {abs($x / $loads - $fx) + abs($y / $loads - $fy)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    return $best
}

set flop_nets {}
foreach {flop prefix reference} [list $exceeds_flop exceeds $update_start_reg $suppress_flop suppress $update_start_reg \
    $skipped_flop skipped [lindex $status_bits 0 0]] {
    clear_dont_touch $flop
    foreach {pin suffix} {Q q Q_N q_n} {
        set iterm [$flop findITerm $pin]
        if {[$iterm getNet] eq "NULL" && [dict exists $ports ${prefix}_$suffix]} {
            $iterm connect [odb::dbNet_create $block b0_${prefix}_$suffix]
        }
        dict set flop_nets ${prefix}_$suffix [$iterm getNet]
    }
    set reset [reset_net $flop $reference]
    [$flop findITerm RESET_B] disconnect
    [$flop findITerm RESET_B] connect $reset
}

# spares take their gates' connections, tie nets released
foreach cell $cells {
    lassign $cell master name pins
    set inst [dict get $assigned $name]
    clear_dont_touch $inst
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
            $iterm disconnect
        }
    }
    dict for {pin signal} $pins {
        [$inst findITerm $pin] connect [patch_net $signal]
    }
}
foreach {flop output} [list $exceeds_flop exceeds_d $suppress_flop suppress_d $skipped_flop skipped_d] {
    [$flop findITerm D] disconnect
    [$flop findITerm D] connect [patch_net $output]
}
$flag_d disconnect
$flag_d connect [patch_net rdata_d]
dict for {name iterms} $enable_sinks {
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect [patch_net $name]
    }
}
foreach inst [concat [dict values $assigned] [list $exceeds_flop $suppress_flop $skipped_flop]] {
    $inst setDoNotTouch 1
}

# proof of the patched cones against A0 and the RTL's next state of the new flops
set b0_cones [export_cones [concat [lmap iterm $sink_iterms {$iterm getNet}] [list [$flag_d getNet] \
    [[$suppress_flop findITerm D] getNet] [[$skipped_flop findITerm D] getNet] [[$exceeds_flop findITerm D] getNet]]] \
    _b {}]
lassign [lindex $a0_cones 3] enable_a0 memory_a0 flag_a0
lassign [lindex $b0_cones 3] enable_b0 memory_b0 flag_b0 suppress_b0 skipped_b0 exceeds_b0
set b0_ties [lindex $b0_cones 4]
set suppress_q [verilog_name [[dict get $flop_nets suppress_q] getName]]
set skipped_q [verilog_name [[dict get $flop_nets skipped_q] getName]]
set exceeds_q [verilog_name [[dict get $flop_nets exceeds_q] getName]]
set update_start [verilog_name [dict get $ports update_start]]
set energy [lmap bit {7 6 5 4 3 2 1 0} {verilog_name [dict get $ports energy_$bit]}]
set limit [lmap bit {7 6 5 4 3 2 1 0} {
    expr {[lindex $limit_inverted $bit] ? "~[verilog_name [dict get $ports limit_$bit]]"
        : [verilog_name [dict get $ports limit_$bit]]}
}]
set exceeds "({[join $energy {, }]} > {[join $limit {, }]})"
set select_b0 [join [lmap literal $select_literals {literal_signal $literal _b $b0_ties}] { & }]
set clear_b0 [literal_signal $clear_literal _b $b0_ties]
set definitions [list "  wire we_gated = [verilog_name [$we_net getName]] & ~$suppress_q;"]
foreach {inverted true} [list suppress_q_n $suppress_q skipped_q_n $skipped_q] {
    if {[[dict get $flop_nets $inverted] getName] in [lindex $b0_cones 0]} {
        lappend definitions "  assign [verilog_name [[dict get $flop_nets $inverted] getName]] = ~$true;"
    }
}
set failed [prove_patch $work_dir $a0_cones $b0_cones $definitions [list \
    "write enable" "($enable_b0 == $enable_a0)" \
    "memory enable" "($memory_b0 == $memory_a0)" \
    "STATUS read data" "($flag_b0 == ($flag_a0 | ($skipped_q & $select_b0)))" \
    "update_exceeds" "($exceeds_b0 == $exceeds)" \
    "update_suppress" "($suppress_b0 == ($update_start ? $exceeds_q : $suppress_q))" \
    "update_skipped" "($skipped_b0 == (($skipped_q & ~($clear_b0)) | ($update_start & $exceeds_q)))"]]
if {[llength $failed]} {
    error "the patch is not proved for: [join $failed {, }]"
}
puts "eco: patch proved against A0 and the RTL's next state (write and memory enables, STATUS read data, three flops)"

set handle [open $out_dir/spares_used.rpt w]
foreach cell $cells {
    lassign $cell master name pins
    puts $handle "[[dict get $assigned $name] getName] $master"
}
puts $handle "[$exceeds_flop getName] sg13g2_sdfrbp_1 update_exceeds"
puts $handle "[$suppress_flop getName] sg13g2_sdfrbp_1 update_suppress"
puts $handle "[$skipped_flop getName] sg13g2_sdfrbp_1 update_skipped"
close $handle

# patch timing on placement parasitics at the slow corner, before the hour of routing
estimate_parasitics -placement
set endpoint_names {}
foreach iterm [concat [list [$exceeds_flop findITerm D] [$suppress_flop findITerm D] [$skipped_flop findITerm D] $flag_d] \
    $sink_iterms] {
    lappend endpoint_names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}
set endpoints [concat {*}[lmap name $endpoint_names {get_pins $name}]]
puts "eco: patch endpoints before routing"
report_checks -corner slow -path_delay max -to $endpoints -group_path_count 10 -format end
report_checks -corner slow -path_delay max -to $endpoints -fields {slew cap} -digits 3
report_checks -corner fast -path_delay min -to $endpoints -group_path_count 10 -format end

# wires of every net whose pins changed
set terms_after [net_terms $block]
set touched {}
dict for {name terms} $terms_after {
    if {![dict exists $terms_before $name] || [dict get $terms_before $name] ne $terms} {
        lappend touched $name
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
puts "eco: $gates spare cells used, wires of [llength $touched] nets routed again"

# The netlist is written ahead of routing, because write_verilog stopped with STA-0565 after the router in
# one session. Routing changes no connection, which is checked below.
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $out_dir/6_final.v
global_route -end_incremental -congestion_report_file $out_dir/congestion_b0.rpt

# The ECO lies on the critical path of make signoff (A0's flow, this stage, B0's sign-off), so it routes with the
# flow's thread count like every other stage.
set_thread_count $threads
detailed_route -output_drc $out_dir/route_drc.rpt -verbose 1

# Antennas may be repaired in metal only, since a diode would be a new cell. Neither the tool's jumpers nor a
# second route of the nets with Metal2 and Metal3 held back took a net off the list (runs/b0_timing.rst). A net
# over the ratio has its gate pins joined to it through Metal5 jumpers written into its guides
# (flow/eco_b0_hops.tcl) and is routed again once; on the release layout that took three of five nets off the
# list (runs/b0_antenna_jumpers.rst). A second round of jumpers would find the same guides. A pin still over
# the ratio then gets antenna loads (flow/eco_b0_loads.tcl): free spare gates within 40 um,
# with every input on its net, until the ratio estimated with the pin's own gate area is at most 60% of the
# limit. Each load counts against the limit of spare cells, and the changed nets are routed again once; what
# remains is reported for sign-off.
set antennas [check_antennas -report_file $out_dir/antenna.rpt]
set loads {}
if {$antennas > 0} {
    file copy -force $out_dir/antenna.rpt $out_dir/antenna_first_route.rpt
    set antenna_nets [hop_report_nets $out_dir/antenna.rpt]
    puts "eco: $antennas antenna nets after the first route: [join $antenna_nets {, }]"
    puts "eco: [antenna_hops $block $antenna_nets] antenna jumpers written into the guides"
    detailed_route -output_drc $out_dir/route_drc.rpt -verbose 1
    set antennas [check_antennas -report_file $out_dir/antenna.rpt]
}
if {$antennas > 0} {
    file copy -force $out_dir/antenna.rpt $out_dir/antenna_jumpers.rpt
    set terms_jumpers [net_terms $block]
    global_route -start_incremental
    set loads [antenna_loads $block [load_report_pins $out_dir/antenna.rpt] [load_gate_areas $cell_lef] 40 0.6 \
        [expr {$spare_limit - $gates}]]
    set handle [open $out_dir/spares_used.rpt a]
    foreach load $loads {
        lassign $load net_name pin load_name ratio estimate
        puts "eco: antenna load $load_name on $net_name beside $pin, ratio $ratio estimated to $estimate"
        set load_inst [$block findInst $load_name]
        puts $handle "$load_name [[$load_inst getMaster] getName] antenna load on $net_name"
    }
    close $handle
    set terms_after [net_terms $block]
    set reloaded 0
    dict for {name terms} $terms_after {
        if {[dict get $terms_jumpers $name] ne $terms} {
            incr reloaded
            set net [$block findNet $name]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    puts "eco: [llength $loads] antenna loads, [expr {$gates + [llength $loads]}] spare cells used in all,\
 wires of $reloaded nets routed again"
    global_route -end_incremental -congestion_report_file $out_dir/congestion_loads.rpt
    detailed_route -output_drc $out_dir/route_drc.rpt -verbose 1
    set antennas [check_antennas -report_file $out_dir/antenna.rpt]
}

# no cell added, removed, moved, flipped or resized, fill included
set misses 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name]} {
        puts "eco: new cell $name"
        incr misses
    } elseif {[dict get $placed $name] ne [cell_state $inst]} {
        puts "eco: $name changed from [dict get $placed $name] to [cell_state $inst]"
        incr misses
    }
}
if {[llength [$block getInsts]] != [dict size $placed]} {
    puts "eco: [dict size $placed] cells in A0, [llength [$block getInsts]] in B0"
    incr misses
}
if {$misses} {
    error "the B0 placement differs from A0 in $misses cells"
}
puts "eco: all [dict size $placed] cells as in A0"
if {[net_terms $block] ne $terms_after} {
    error "the connections changed during routing"
}

# revision B0 and its views
write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
write_sdc -no_timestamp $out_dir/6_final.sdc
# the loads changed connections after the netlist was written, which is then written again in a session of its own
if {[llength $loads]} {
    set handle [open $work_dir/netlist.tcl w]
    puts $handle "read_db $out_dir/6_final.odb"
    puts $handle "write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $out_dir/6_final.v"
    close $handle
    exec openroad -no_init -no_splash -exit -log $out_dir/logs/netlist_b0.log $work_dir/netlist.tcl >@ stdout 2>@ stderr
}
exec env ICC_BUILD=$out_dir $::env(PYTHON_EXE) flow/stream.py > $out_dir/logs/stream.log 2>@ stderr

# slack on extracted parasitics, each corner extracted in a session of its own from the B0 DEF
foreach corner {slow fast} {
    exec env ICC_BUILD=$out_dir ICC_CORNER=$corner openroad -no_init -no_splash -exit \
        -log $out_dir/logs/extract_$corner.log flow/extract.tcl >@ stdout 2>@ stderr
    read_spef -corner $corner $out_dir/handoff/${design_name}_$corner.spef
}
foreach corner {slow fast} {
    foreach check {setup hold} delay {-max -min} {
        puts [format "eco: %s %s worst %.3f ns total %.3f ns" $corner $check \
            [worst_slack -corner $corner $delay] [total_negative_slack -corner $corner $delay]]
    }
}
set endpoints [concat {*}[lmap name $endpoint_names {get_pins $name}]]
foreach corner {slow fast} {
    foreach delay {max min} {
        report_checks -corner $corner -path_delay $delay -to $endpoints -group_path_count 10 -format end
    }
}
report_checks -corner slow -path_delay max -to $endpoints -fields {slew cap} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

set handle [open $out_dir/route_drc.rpt]
puts "eco: [regexp -all {violation type} [read $handle]] routing violations"
close $handle
puts "eco: $antennas antenna violations"
puts "stage b0 written"
