# output functions of the combinational cells, from the Liberty
proc read_cell_functions {path} {
    set handle [open $path]
    set cell ""
    set pin ""
    set functions {}
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> name]} {
            set cell $name
            set pin ""
        } elseif {[regexp {^\s*pin\s*\(\s*"?(\w+)"?\s*\)} $line -> name]} {
            set pin $name
        } elseif {$cell ne "" && $pin ne "" && [regexp {^\s*function\s*:\s*"([^"]*)"} $line -> function]} {
            dict set functions $cell $pin $function
        }
    }
    close $handle
    return $functions
}

# Flops, latches and clock gates name their internal state in the function, so they bound a cone.
proc combinational {master pin} {
    global cell_functions
    if {![dict exists $cell_functions $master $pin]} {
        return 0
    }
    return [expr {![regexp {IQ|int_} [dict get $cell_functions $master $pin]]}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The database escapes the brackets of bit-blasted register names.
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}

proc pin_net {inst_name pin} {
    set inst [[ord::get_db_block] findInst [db_name $inst_name]]
    if {$inst eq "NULL"} {
        error "no instance $inst_name"
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "$inst_name/$pin is unconnected"
    }
    return $net
}

# combinational fan-in of a set of nets, in evaluation order, up to flops, macros, ports and ties
proc trace_cone {nets {limit 5000}} {
    global cone_seen cone_order cone_inputs
    array unset cone_seen
    set cone_order {}
    set cone_inputs {}
    foreach net $nets {
        visit_net $net $limit
    }
    return [list $cone_order $cone_inputs]
}

proc visit_net {net limit} {
    global cone_seen cone_order cone_inputs
    set name [$net getName]
    if {[info exists cone_seen($name)]} {
        return
    }
    set cone_seen($name) 1
    set driver [net_driver $net]
    if {$driver eq ""} {
        lappend cone_inputs $name
        return
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![combinational $master [[$driver getMTerm] getName]]} {
        lappend cone_inputs $name
        return
    }
    if {[llength $cone_order] >= $limit} {
        error "cone of [$net getName] exceeds $limit cells"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            visit_net [$iterm getNet] $limit
        }
    }
    lappend cone_order $inst
}

# bit-parallel simulation of a cone, 64 random vectors a word, with some inputs forced
set word_mask 0xFFFFFFFFFFFFFFFF
proc random_word {} {
    return [expr {(int(rand() * 4294967296) << 32) | int(rand() * 4294967296)}]
}

proc simulate_cone {order inputs forced} {
    global cell_functions word_mask
    set values {}
    foreach name $inputs {
        if {[dict exists $forced $name]} {
            dict set values $name [dict get $forced $name]
        } else {
            dict set values $name [random_word]
        }
    }
    foreach inst $order {
        set output [output_iterm $inst]
        set function [dict get $cell_functions [[$inst getMaster] getName] [[$output getMTerm] getName]]
        array unset in
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set in([[$iterm getMTerm] getName]) [dict get $values [[$iterm getNet] getName]]
            }
        }
        regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$in(&)} body
        set body [string map {! ~ * & + |} $body]
        dict set values [[$output getNet] getName] [expr "($body) & $word_mask"]
    }
    return $values
}

# Tie cells drive constants, and the simulation must hold them so.
proc tie_values {inputs} {
    global cell_functions
    set forced {}
    set block [ord::get_db_block]
    foreach name $inputs {
        set driver [net_driver [$block findNet $name]]
        if {$driver eq ""} {
            continue
        }
        set master [[[$driver getInst] getMaster] getName]
        set pin [[$driver getMTerm] getName]
        if {[dict exists $cell_functions $master $pin]} {
            set function [dict get $cell_functions $master $pin]
            if {$function in {0 1}} {
                dict set forced $name [expr {$function ? $::word_mask : 0}]
            }
        }
    }
    return $forced
}

# a spare is free while every input is on its cluster's tie nets and no output is connected
proc free_spare {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
                return 0
            }
        } elseif {[$iterm isInputSignal]} {
            if {$net eq "NULL" || ![regexp {^spare_\d+_\d+_(low|high)$} [$net getName]]} {
                return 0
            }
        }
    }
    return 1
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# nearest free spare of a master, which is then taken
proc take_spare {master x y} {
    global spares_free
    set best ""
    set best_distance 0
    foreach inst [dict get $spares_free $master] {
        lassign [inst_centre $inst] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no free spare $master left"
    }
    dict set spares_free $master [lsearch -all -inline -not -exact [dict get $spares_free $master] $best]
    return $best
}

proc clear_dont_touch {inst} {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            $net setDoNotTouch 0
        }
    }
}

# connections of every net, to find the wires that the patch touches
proc net_terms {block} {
    set terms {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set list {}
        foreach iterm [$net getITerms] {
            lappend list [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        dict set terms [$net getName] [lsort $list]
    }
    return $terms
}

proc cell_state {inst} {
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# the clock port behind a clock pin, through the buffers and inverters of the tree
proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set inputs {}
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        if {[llength $inputs] != 1} {
            return ""
        }
        set net [lindex $inputs 0]
    }
    return ""
}

proc literal_text {literal} {
    lassign $literal name polarity
    return [expr {$polarity ? $name : "~$name"}]
}
