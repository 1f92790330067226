# die, keep-out, macros and cells of a placed database as rectangles in um for the layout picture, each cell
# labelled with its unit
source flow/config.tcl
read_db $build_dir/$::env(ICC_STAGE).odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Synthesis flattens the design and keeps unit names only on registers, so every other cell takes the unit
# that most of its neighbours have, over nets of small fanout, in a few rounds.
proc unit_of_name {name} {
    if {[regexp {^g_notch\\?\[(\d)\\?\]\.} $name -> section]} {
        return notch$section
    }
    if {[regexp {^u_(fft|bin|resid|regs|input|ovl|seq|ahb)\.} $name -> unit]} {
        return $unit
    }
    return ""
}

set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match FILLER* [$inst getName]] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    lappend cells $inst
    set unit($inst) [unit_of_name [$inst getName]]
}
for {set round 0} {$round < 8} {incr round} {
    set changed 0
    foreach inst $cells {
        if {$unit($inst) ne ""} {
            continue
        }
        set votes {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {[info exists unit($neighbour)] && $unit($neighbour) ne ""} {
                    dict incr votes $unit($neighbour)
                }
            }
        }
        if {[dict size $votes]} {
            set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
            set next($inst) $best
            incr changed
        }
    }
    foreach inst [array names next] {
        set unit($inst) $next($inst)
    }
    array unset next
    puts "labelling round $round: $changed cells"
    if {$changed == 0} {
        break
    }
}

proc box {handle kind rect dbu} {
    puts $handle [format "%s %.2f %.2f %.2f %.2f" $kind [expr {[$rect xMin] / double($dbu)}] [expr {[$rect yMin] / double($dbu)}] \
        [expr {[$rect xMax] / double($dbu)}] [expr {[$rect yMax] / double($dbu)}]]
}

set handle [open $build_dir/$::env(ICC_STAGE).boxes w]
box $handle die [$block getDieArea] $dbu
foreach blockage [$block getBlockages] {
    box $handle blockage [$blockage getBBox] $dbu
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        box $handle macro [$inst getBBox] $dbu
    }
}
set counts {}
foreach inst $cells {
    if {[string match spare_* [$inst getName]]} {
        set kind spare
    } elseif {$unit($inst) ne ""} {
        set kind $unit($inst)
    } else {
        set kind cell
    }
    dict incr counts $kind
    box $handle $kind [$inst getBBox] $dbu
}
close $handle
dict for {kind count} $counts {
    puts "cells of $kind: $count"
}
