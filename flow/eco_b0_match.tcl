# The STATUS read select and the read clear of the sticky bits have no named net in the synthesized netlist.
# They are found by function: the cones of the sticky bits and of their read data bits are simulated with the
# sticky flops at 0 and at 1, the difference is matched against the existing nets, and Yosys proves the match.

proc verilog_name {name} {
    return "\\$name "
}

# one copy of a cone, its boundary shared, the forced nets held constant
proc write_cone_copy {handle order suffix forced ties} {
    set block [ord::get_db_block]
    foreach inst $order {
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || !([$iterm isInputSignal] || [$iterm isOutputSignal])} {
                continue
            }
            lappend connections ".[[$iterm getMTerm] getName]([cone_signal [$net getName] $suffix $forced $ties])"
        }
        puts $handle "  [[$inst getMaster] getName] [verilog_name i$suffix.[$inst getName]] ([join $connections {, }]);"
    }
}

proc cone_signal {name suffix forced ties} {
    global cone_boundary
    if {[dict exists $forced $name]} {
        return [dict get $forced $name]
    }
    if {[dict exists $ties $name]} {
        return [dict get $ties $name]
    }
    if {[dict exists $cone_boundary $name]} {
        return [verilog_name $name]
    }
    return [verilog_name $name$suffix]
}

# nets of a cone that the forced nets reach
proc forced_fanout {order forced} {
    set reached [dict keys $forced]
    foreach inst $order {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] in $reached} {
                lappend reached [[[output_iterm $inst] getNet] getName]
                break
            }
        }
    }
    return $reached
}

# select and clear as literals (net and polarity), from pairs of a sticky flop and its read data flop
proc match_status_nets {status_bits work_dir liberty} {
    global cone_boundary
    set ::status_liberty $liberty
    expr {srand(1)}
    set block [ord::get_db_block]

    set roots {}
    set low {}
    set high {}
    foreach pair $status_bits {
        lassign $pair sticky_reg read_reg
        lappend roots [pin_net $sticky_reg D] [pin_net $read_reg D]
        dict set low [[pin_net $sticky_reg Q] getName] "1'b0"
        dict set high [[pin_net $sticky_reg Q] getName] "1'b1"
    }
    lassign [trace_cone $roots] order inputs
    set ties {}
    dict for {name value} [tie_values $inputs] {
        dict set ties $name [expr {$value ? "1'b1" : "1'b0"}]
    }
    set cone_boundary {}
    foreach name $inputs {
        dict set cone_boundary $name 1
    }

    set reached [forced_fanout $order $low]
    set candidates {}
    foreach name $inputs {
        if {$name ni $reached && ![dict exists $ties $name]} {
            lappend candidates $name
        }
    }
    foreach inst $order {
        set name [[[output_iterm $inst] getNet] getName]
        if {$name ni $reached} {
            lappend candidates $name
        }
    }

    # Random vectors almost never decode one register address, so most vectors are drawn near a model, found by
    # Yosys, in which the select and the clear are asserted.
    set handle [open $work_dir/status_cones.v w]
    puts $handle "module status_cones ();"
    set free_inputs {}
    foreach name $inputs {
        if {![dict exists $ties $name] && ![dict exists $low $name]} {
            puts $handle "  wire [verilog_name $name];"
            lappend free_inputs $name
        }
    }
    foreach inst $order {
        set name [[[output_iterm $inst] getNet] getName]
        puts $handle "  wire [verilog_name ${name}_0];"
        puts $handle "  wire [verilog_name ${name}_1];"
    }
    write_cone_copy $handle $order _0 $low $ties
    write_cone_copy $handle $order _1 $high $ties
    set select_terms {}
    set keep_terms {}
    foreach pair $status_bits {
        lassign $pair sticky_reg read_reg
        set read_d [[pin_net $read_reg D] getName]
        set sticky_d [[pin_net $sticky_reg D] getName]
        lappend select_terms "([cone_signal $read_d _1 {} $ties] ^ [cone_signal $read_d _0 {} $ties])"
        lappend keep_terms [list [cone_signal $sticky_d _1 {} $ties] [cone_signal $sticky_d _0 {} $ties]]
    }
    puts $handle "  wire select = [lindex $select_terms 0];"
    puts $handle "  wire cleared = ~[lindex $keep_terms 0 0] & ~[lindex $keep_terms 0 1];"
    puts $handle "  wire claim;"
    set body_end [tell $handle]
    puts $handle "endmodule"
    close $handle
    yosys_script $work_dir/status_models {
        "sat -set select 1 -show-inputs -dump_json WORK/select.json"
        "sat -set cleared 1 -show-inputs -dump_json WORK/cleared.json"
    } $work_dir
    set models [list [read_model $work_dir/select.json] [read_model $work_dir/cleared.json]]

    # two words near each model for every uniform one, each bit of a near word flipped at a rate of 1/8
    set words {}
    for {set word 0} {$word < 12} {incr word} {
        set vector {}
        foreach name $free_inputs {
            if {$word % 3 == 2} {
                dict set vector $name [random_word]
            } else {
                set model [lindex $models [expr {$word % 3}]]
                set flip [expr {[random_word] & [random_word] & [random_word]}]
                set base [expr {[dict exists $model $name] && [dict get $model $name] ? $::word_mask : 0}]
                dict set vector $name [expr {$base ^ $flip}]
            }
        }
        dict for {name value} $ties {
            dict set vector $name [expr {$value eq "1'b1" ? $::word_mask : 0}]
        }
        set zero [simulate_cone $order $inputs [dict merge $vector [dict map {name value} $low {expr 0}]]]
        set one [simulate_cone $order $inputs [dict merge $vector [dict map {name value} $high {expr $::word_mask}]]]
        lappend words [list $zero $one]
    }

    # select: the read data bits' change with their sticky bits, the same for all three
    set select_words {}
    set keep_words {}
    foreach pair $words {
        lassign $pair zero one
        set select {}
        set keep {}
        foreach bit $status_bits {
            lassign $bit sticky_reg read_reg
            set read_d [[pin_net $read_reg D] getName]
            set sticky_d [[pin_net $sticky_reg D] getName]
            lappend select [expr {[dict get $one $read_d] ^ [dict get $zero $read_d]}]
            lappend keep [list [dict get $one $sticky_d] [dict get $zero $sticky_d]]
        }
        if {[llength [lsort -unique $select]] != 1} {
            error "the sticky bits disagree on the STATUS read select"
        }
        lappend select_words [lindex $select 0]
        lappend keep_words $keep
    }

    # literals of the nets that the sticky bits do not reach
    set literals {}
    foreach name $candidates {
        foreach polarity {1 0} {
            set values {}
            foreach pair $words {
                set value [dict get [lindex $pair 0] $name]
                lappend values [expr {$polarity ? $value : $value ^ $::word_mask}]
            }
            lappend literals [list $name $polarity $values]
        }
    }

    # the clear: with the bit at 1 a sticky flop keeps itself exactly when the clear is low
    set clears {}
    foreach literal $literals {
        lassign $literal name polarity values
        set match 1
        foreach value $values keep $keep_words {
            foreach bit $keep {
                lassign $bit set_one set_zero
                if {$set_one != (($value ^ $::word_mask) | $set_zero)} {
                    set match 0
                }
            }
        }
        if {$match} {
            lappend clears [list $name $polarity]
        }
    }

    # the select: one literal, or two in an AND, each implied by the select
    set selects {}
    set implied {}
    foreach literal $literals {
        lassign $literal name polarity values
        set equal 1
        set implies 1
        foreach value $values select $select_words {
            if {$value != $select} {
                set equal 0
            }
            if {$select & ($value ^ $::word_mask)} {
                set implies 0
            }
        }
        if {$equal} {
            lappend selects [list [list $name $polarity]]
        } elseif {$implies} {
            lappend implied $literal
        }
    }
    for {set first 0} {$first < [llength $implied]} {incr first} {
        for {set second [expr {$first + 1}]} {$second < [llength $implied]} {incr second} {
            lassign [lindex $implied $first] first_name first_polarity first_values
            lassign [lindex $implied $second] second_name second_polarity second_values
            set equal 1
            foreach a $first_values b $second_values select $select_words {
                if {($a & $b) != $select} {
                    set equal 0
                    break
                }
            }
            if {$equal} {
                lappend selects [list [list $first_name $first_polarity] [list $second_name $second_polarity]]
            }
        }
    }
    puts "eco: [llength $candidates] nets of [llength $order] cells simulated, [llength $selects] matches of the\
 STATUS read select, [llength $clears] of its clear"

    # the first match of each that Yosys proves
    set found_select {}
    foreach select $selects {
        set terms [lmap literal $select {literal_signal $literal _0 $ties}]
        if {[prove_claim $work_dir "select == ([join $terms { & }])" $body_end]} {
            set found_select $select
            break
        }
    }
    set found_clear {}
    foreach clear $clears {
        set signal [literal_signal [list [lindex $clear 0] [expr {![lindex $clear 1]}]] _0 $ties]
        set claims {}
        foreach bit $keep_terms {
            lassign $bit set_one set_zero
            lappend claims "($set_one == ($signal | $set_zero))"
        }
        if {[prove_claim $work_dir [join $claims { & }] $body_end]} {
            set found_clear $clear
            break
        }
    }
    if {$found_select eq "" || $found_clear eq ""} {
        error "no existing nets carry the STATUS read select ($found_select) or clear ($found_clear)"
    }
    return [list $found_select $found_clear]
}

# worst setup slack at the driver of a net, or a large number for a net without a driving cell
proc net_driver_slack {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name"
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slack_max]
        }
    }
    return 1e9
}

proc literal_signal {literal suffix ties} {
    lassign $literal name polarity
    set signal [cone_signal $name $suffix {} $ties]
    return [expr {$polarity ? $signal : "~$signal"}]
}

proc yosys_script {path commands work_dir} {
    global status_liberty
    set handle [open $path.ys w]
    puts $handle "read_liberty -ignore_miss_func $status_liberty"
    puts $handle "read_verilog $work_dir/status_cones.v"
    puts $handle "hierarchy -top status_cones"
    puts $handle "flatten"
    foreach command $commands {
        puts $handle [string map [list WORK $work_dir] $command]
    }
    close $handle
    exec yosys -q -l $path.log -s $path.ys >@ stdout 2>@ stderr
}

# the values of a Yosys model, by net name
proc read_model {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    set model {}
    foreach {all name wave} [regexp -all -inline {"name": "([^"]*)", "wave": "(.)} $text] {
        dict set model $name $wave
    }
    return $model
}

# the claim goes into the cone module's spare wire, and Yosys must prove it for every input
proc prove_claim {work_dir claim body_end} {
    set handle [open $work_dir/status_cones.v r+]
    seek $handle $body_end
    puts $handle "  assign claim = $claim;"
    puts $handle "endmodule"
    chan truncate $handle
    close $handle
    yosys_script $work_dir/status_claim {"sat -prove claim 1"} $work_dir
    set handle [open $work_dir/status_claim.log]
    set text [read $handle]
    close $handle
    return [expr {[string first "SUCCESS!" $text] >= 0}]
}

# cones of some nets as Verilog lines, internal nets renamed with a suffix and some boundary nets replaced
proc export_cones {nets suffix replaced} {
    global cone_boundary
    lassign [trace_cone $nets] order inputs
    set ties {}
    dict for {name value} [tie_values $inputs] {
        dict set ties $name [expr {$value ? "1'b1" : "1'b0"}]
    }
    set cone_boundary {}
    foreach name $inputs {
        dict set cone_boundary $name 1
    }
    set lines {}
    set declared {}
    foreach name $inputs {
        if {![dict exists $ties $name]} {
            dict set declared $name 1
        }
    }
    set handle [file tempfile path]
    write_cone_copy $handle $order $suffix $replaced $ties
    seek $handle 0
    set cells [read $handle]
    close $handle
    file delete $path
    foreach inst $order {
        lappend lines "  wire [verilog_name [[[output_iterm $inst] getNet] getName]$suffix];"
    }
    set roots [lmap net $nets {cone_signal [$net getName] $suffix $replaced $ties}]
    return [list [dict keys $declared] $lines $cells $roots $ties]
}

# The patched cones must equal the A0 cones with update_we gated and the flag ORed into its read data bit,
# and the new flops must take the RTL's next state; Yosys proves each for every input.
proc prove_patch {work_dir a0_cones b0_cones definitions claims} {
    lassign $a0_cones a0_inputs a0_lines a0_cells
    lassign $b0_cones b0_inputs b0_lines b0_cells
    set handle [open $work_dir/patch_check.v w]
    puts $handle "module patch_check ();"
    foreach name [lsort -unique [concat $a0_inputs $b0_inputs]] {
        puts $handle "  wire [verilog_name $name];"
    }
    puts $handle [join [concat $a0_lines $b0_lines] "\n"]
    puts $handle $a0_cells
    puts $handle $b0_cells
    puts $handle [join $definitions "\n"]
    set index 0
    foreach {label claim} $claims {
        puts $handle "  wire claim_$index = $claim;"
        incr index
    }
    puts $handle "endmodule"
    close $handle

    set handle [open $work_dir/patch_check.ys w]
    puts $handle "read_liberty -ignore_miss_func $::status_liberty"
    puts $handle "read_verilog $work_dir/patch_check.v"
    puts $handle "hierarchy -top patch_check"
    puts $handle "flatten"
    set index 0
    foreach {label claim} $claims {
        puts $handle "log MATCH claim_$index"
        puts $handle "sat -prove claim_$index 1"
        incr index
    }
    close $handle
    exec yosys -q -l $work_dir/patch_check.log -s $work_dir/patch_check.ys >@ stdout 2>@ stderr
    set handle [open $work_dir/patch_check.log]
    set text [read $handle]
    close $handle
    set proved {}
    foreach chunk [lrange [split [string map {"MATCH " \x01} $text] \x01] 1 end] {
        regexp {^(\w+)} $chunk -> test
        if {[string first "SUCCESS!" $chunk] >= 0} {
            dict set proved $test SUCCESS
        } elseif {[string first "FAIL!" $chunk] >= 0} {
            dict set proved $test FAIL
        }
    }
    set failed {}
    set index 0
    foreach {label claim} $claims {
        if {![dict exists $proved claim_$index] || [dict get $proved claim_$index] ne "SUCCESS"} {
            lappend failed $label
        }
        incr index
    }
    return $failed
}
