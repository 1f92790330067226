# Antenna loads for revision B0: free spare gates beside a gate pin over the antenna ratio, with their inputs
# joined to the pin's net.
#
# The rule divides the metal joined to a gate pin, layer by layer, by the gate area joined to the same part of
# the net, the gates of every pin on that part counted together. A diode would be a new cell, which B0 may not
# add, and the Metal5 jumpers of flow/eco_b0_hops.tcl leave a pin on its long run where the router crosses the
# gap in its guides. A free spare gate in the same cluster lies a few micrometres from such a pin, on the same
# row: joining every input of it to the net puts its gate area on the pin's part of the net at Metal1 or
# Metal2, below every layer that the ratio counts, and the ratio falls by the share of gate area added. The
# load's output stays unconnected, as every free spare's is, so the function is unchanged; each load counts as
# a used spare against the patch's limit.

# gate area of each input pin of each cell, from the cells' LEF
proc load_gate_areas {lef_file} {
    set handle [open $lef_file]
    set areas {}
    set macro ""
    set pin ""
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
            set pin ""
        } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        } elseif {$macro ne "" && $pin ne "" && [regexp {^\s*ANTENNAGATEAREA\s+([0-9.eE+-]+)} $line -> area]} {
            dict set areas $macro $pin $area
        }
    }
    close $handle
    if {![dict size $areas]} {
        error "antenna loads: no ANTENNAGATEAREA in $lef_file"
    }
    return $areas
}

# pins over the ratio in a report of check_antennas, as {net inst pin layer ratio required}, the worst layer of
# each pin; a report line that marks a violation without a ratio before it is an error
proc load_report_pins {report_file} {
    set handle [open $report_file]
    set lines [split [read $handle] "\n"]
    close $handle
    set worst {}
    set net ""
    set pin ""
    set layer ""
    set ratio ""
    foreach line $lines {
        if {[regexp {^Net: (\S+)} $line -> net]} {
            set pin ""
        } elseif {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
        } elseif {[regexp {^\s*Layer:\s+(\S+)} $line -> layer]} {
        } elseif {[regexp {area ratio:\s+([0-9.]+)} $line -> value]} {
            set ratio $value
        } elseif {[string match "*VIOLATED*" $line]} {
            if {$net eq "" || $pin eq "" || $ratio eq "" || ![regexp {Required ratio:\s+([0-9.]+)} $line -> required]} {
                error "antenna loads: unread violation line in $report_file: $line"
            }
            set key "$net $pin"
            if {![dict exists $worst $key] || $ratio / $required > [lindex [dict get $worst $key] 4] / [lindex [dict get $worst $key] 5]} {
                set slash [string last / $pin]
                dict set worst $key [list $net [string range $pin 0 [expr {$slash - 1}]] \
                    [string range $pin [expr {$slash + 1}] end] $layer $ratio $required]
            }
        }
    }
    return [dict values $worst]
}

# Joins free spare gates within radius_um of each pin over the ratio to the pin's net, nearest first, until the
# pin's estimated ratio, with the pin's own gate area as the part's, is at most share of the limit. Returns
# {net pin load ratio estimate} for each load; at most limit spares are taken. A pin that finds no load, or
# not enough before the limit, is named and left for the stage's last antenna check, which sign-off repeats.
proc antenna_loads {block pins gate_areas radius_um share limit} {
    set micron [$block getDbUnitsPerMicron]
    set loads {}
    set taken {}
    foreach entry $pins {
        lassign $entry net_name inst_name pin_name layer ratio required
        set net [$block findNet $net_name]
        set inst [$block findInst $inst_name]
        if {$net eq "NULL" || $inst eq "NULL"} {
            error "antenna loads: no net $net_name or cell $inst_name"
        }
        set master [[$inst getMaster] getName]
        if {![dict exists $gate_areas $master $pin_name]} {
            error "antenna loads: no gate area for $master/$pin_name"
        }
        set pin_area [dict get $gate_areas $master $pin_name]
        set needed [expr {$pin_area * $ratio / ($share * $required)}]
        lassign [inst_centre $inst] x y
        set candidates {}
        foreach other [$block getInsts] {
            set name [$other getName]
            if {![string match spare_* $name] || [string match *_flop $name] || [dict exists $taken $name]} {
                continue
            }
            if {![free_spare $other]} {
                continue
            }
            lassign [inst_centre $other] ox oy
            set distance [expr {(abs($ox - $x) + abs($oy - $y)) / double($micron)}]
            if {$distance <= $radius_um} {
                lappend candidates [list $distance $other]
            }
        }
        set area $pin_area
        foreach candidate [lsort -real -index 0 $candidates] {
            if {$area >= $needed} {
                break
            }
            if {[dict size $taken] >= $limit} {
                puts "eco: antenna loads: the $limit spares left are taken, $inst_name/$pin_name left at [format %.2f \
                    [expr {$ratio * $pin_area / $area}]] estimated"
                break
            }
            set load [lindex $candidate 1]
            set load_master [[$load getMaster] getName]
            clear_dont_touch $load
            $net setDoNotTouch 0
            foreach iterm [$load getITerms] {
                if {[$iterm isInputSignal]} {
                    set input [[$iterm getMTerm] getName]
                    if {![dict exists $gate_areas $load_master $input]} {
                        error "antenna loads: no gate area for $load_master/$input"
                    }
                    $iterm disconnect
                    $iterm connect $net
                    set area [expr {$area + [dict get $gate_areas $load_master $input]}]
                }
            }
            dict set taken [$load getName] 1
            lappend loads [list $net_name $inst_name/$pin_name [$load getName] $ratio \
                [format %.2f [expr {$ratio * $pin_area / $area}]]]
        }
        if {$area == $pin_area} {
            puts "eco: antenna loads: no free spare gate within $radius_um um of $inst_name/$pin_name, left as it is"
        }
    }
    return $loads
}
