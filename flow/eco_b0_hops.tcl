# Antenna repair in metal only for revision B0: jumpers to Metal5 beside the gate pins of a net over the ratio.
#
# The rule is a cumulative ratio of metal area to gate area, counted for the part of a net that is joined to a
# gate pin while each layer is made; a part that reaches the driver's diffusion is protected. After the patch's
# reroute, the pins over the ratio lay on long Metal2, Metal3 or Metal4 runs that joined the driver only through
# a higher layer. The jumpers rewrite the global-route guides of such a net so that below Metal5 each gate pin's
# part of the net is its own via stack: every Metal2 to Metal4 run that leaves the pin's gcell is cut back, and
# the pin reaches the rest of its run through a Metal5 guide. Metal5 runs east and west, so a run that leaves
# the pin's gcell along a row is bridged along the row, one gcell past the cut; a run that leaves along a column
# is reached by a detour: Metal5 two gcells along the row, Metal4 along that column to the row where the cut run
# resumes, and Metal3 back along that row. The net's wire is destroyed and the detailed router routes it again
# within the new guides. Only wires change; no cell is added or moved.
#
# Three forms were tried on the release layout's B0, whose first route left five nets over the ratio. A first
# form that bridged column runs with a Metal5 guide across rows took three of the five off the list. A second
# that gave each net a comb of Metal5 rows on one Metal4 trunk down the driver's column did not converge in the
# router (220 to 295 violations after 20 iterations). This form took the same three off with no routing
# violation; at the other two the router joined the pin to the cut run outside the guides (b0_skipped_q_n:
# Metal2 straight across the gap), so those pins stay on their long Metal4 runs.

# index of the gcell that holds coordinate value
proc hop_index {coords value} {
    set i 0
    while {$i + 1 < [llength $coords] && [lindex $coords [expr {$i + 1}]] <= $value} {
        incr i
    }
    return $i
}

# names of the nets over the ratio in a report of check_antennas, as the database spells them
proc hop_report_nets {report_file} {
    set handle [open $report_file]
    set report [read $handle]
    close $handle
    set nets {}
    set net_name ""
    foreach line [split $report "\n"] {
        regexp {^Net: (\S+)} $line -> net_name
        if {[string match "*VIOLATED*" $line] && $net_name ne "" && $net_name ni $nets} {
            lappend nets $net_name
        }
    }
    return $nets
}

# Rewrites the guides of each named net and destroys its wire. Returns the number of jumpers placed.
proc antenna_hops {block net_names} {
    set tech [[ord::get_db] getTech]
    set grid [$block getGCellGrid]
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    lappend xs [[$block getDieArea] xMax]
    lappend ys [[$block getDieArea] yMax]
    set columns [expr {[llength $xs] - 1}]
    set layer_names {Metal1 Metal2 Metal3 Metal4 Metal5}
    foreach name $layer_names {
        set layer($name) [$tech findLayer $name]
        if {$layer($name) eq "NULL"} {
            error "antenna hops: no layer $name"
        }
    }
    set hops 0
    foreach name $net_names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "antenna hops: no net $name"
        }
        # guides as {layer i0 j0 i1 j1 via_layer term} in gcell indices, the last index included
        set guides {}
        foreach g [$net getGuides] {
            set b [$g getBox]
            set v [$g getViaLayer]
            lappend guides [list [[$g getLayer] getName] [hop_index $xs [$b xMin]] [hop_index $ys [$b yMin]] \
                [hop_index $xs [expr {[$b xMax] - 1}]] [hop_index $ys [expr {[$b yMax] - 1}]] \
                [expr {$v eq "NULL" ? [[$g getLayer] getName] : [$v getName]}] [$g isConnectedToTerm]]
        }
        if {![llength $guides]} {
            error "antenna hops: net $name has no guides"
        }
        set placed {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set bb [$iterm getBBox]
            set i [hop_index $xs [expr {([$bb xMin] + [$bb xMax]) / 2}]]
            set j [hop_index $ys [expr {([$bb yMin] + [$bb yMax]) / 2}]]
            set kept {}
            foreach g $guides {
                lassign $g l i0 j0 i1 j1 via term
                set inside [expr {$i0 <= $i && $i <= $i1 && $j0 <= $j && $j <= $j1}]
                if {!$inside || $l ni {Metal2 Metal3 Metal4} || ($i0 == $i1 && $j0 == $j1)} {
                    lappend kept $g
                    continue
                }
                set k [lsearch $layer_names $l]
                if {$j0 == $j1} {
                    # a run along the row: cut back one gcell past the pin's and bridged on Metal5
                    foreach {first last side} [list $i0 [expr {$i - 1}] -1 [expr {$i + 1}] $i1 1] {
                        if {$first > $last} {
                            continue
                        }
                        if {$last > $first} {
                            if {$side < 0} { incr last -1; set land $last } else { incr first; set land $first }
                        } else {
                            set land $first
                        }
                        lappend kept [list $l $first $j $last $j $l 0]
                        lappend kept [list Metal5 [expr {min($i, $land)}] $j [expr {max($i, $land)}] $j Metal5 0]
                        for {set m $k} {$m < 4} {incr m} {
                            lappend kept [list [lindex $layer_names $m] $land $j $land $j [lindex $layer_names [expr {$m + 1}]] 0]
                        }
                        lappend placed "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] ($l, row)"
                        incr hops
                    }
                } else {
                    # a run along the column: cut back and reached by a detour two gcells along the row
                    set c [expr {$i + 2 < $columns ? $i + 2 : $i - 2}]
                    foreach {first last side} [list $j0 [expr {$j - 1}] -1 [expr {$j + 1}] $j1 1] {
                        if {$first > $last} {
                            continue
                        }
                        if {$last > $first} {
                            if {$side < 0} { incr last -1; set r $last } else { incr first; set r $first }
                            lappend kept [list $l $i $first $i $last $l 0]
                            # the run resumes at row r: a stack from Metal3 to its layer there
                            for {set m [expr {min($k, 2)}]} {$m < max($k, 2)} {incr m} {
                                lappend kept [list [lindex $layer_names $m] $i $r $i $r [lindex $layer_names [expr {$m + 1}]] 0]
                            }
                            lappend kept [list $l $i $r $i $r $l 0]
                        } else {
                            # a one-gcell run: the rest of the net goes on from its gcell on other layers
                            set r $first
                        }
                        lappend kept [list Metal5 [expr {min($i, $c)}] $j [expr {max($i, $c)}] $j Metal5 0]
                        lappend kept [list Metal4 $c $j $c $j Metal5 0]
                        lappend kept [list Metal4 $c [expr {min($j, $r)}] $c [expr {max($j, $r)}] Metal4 0]
                        lappend kept [list Metal3 $c $r $c $r Metal4 0]
                        lappend kept [list Metal3 [expr {min($i, $c)}] $r [expr {max($i, $c)}] $r Metal3 0]
                        lappend kept [list Metal3 $i $r $i $r Metal4 0]
                        lappend placed "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] ($l, column)"
                        incr hops
                    }
                }
            }
            # the pin's own via stack up to Metal5
            for {set m 1} {$m < 5} {incr m} {
                lappend kept [list [lindex $layer_names $m] $i $j $i $j [lindex $layer_names [expr {min($m + 1, 4)}]] 0]
            }
            set guides $kept
        }
        foreach g [$net getGuides] {
            odb::dbGuide_destroy $g
        }
        set seen {}
        foreach g $guides {
            lassign $g l i0 j0 i1 j1 via term
            set key [list $l $i0 $j0 $i1 $j1]
            if {$key in $seen} {
                continue
            }
            lappend seen $key
            set rect [odb::new_Rect [lindex $xs $i0] [lindex $ys $j0] [lindex $xs [expr {$i1 + 1}]] [lindex $ys [expr {$j1 + 1}]]]
            set created [odb::dbGuide_create $net $layer($l) $layer($via) $rect 0]
            if {$term} {
                $created setIsConnectedToTerm 1
            }
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts "eco: antenna jumpers on $name at [expr {[llength $placed] ? [join $placed {, }] : {no pin}}]"
    }
    return $hops
}
