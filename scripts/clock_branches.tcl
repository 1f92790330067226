# Per-sink arrivals of clk, for finding where the skew comes from: each register clock pin with its root
# branch (a tap of the trunk or a clock gate), the number of cells between that root and the pin, its
# arrival midway between early and late, its position and the cell that drives its leaf net.
# usage: ICC_STAGE=6_final ICC_CORNER=slow openroad -exit scripts/clock_branches.tcl
# writes build/icc/<stage>_clock_sinks_<corner>.txt; scripts/clock_branches.py summarizes it
source flow/config.tcl
set_thread_count $threads
set stage $::env(ICC_STAGE)
set corner [expr {[info exists ::env(ICC_CORNER)] ? $::env(ICC_CORNER) : "slow"}]
read_db $build_dir/$stage.odb
read_liberty [cell_lib $corner]
foreach lib [macro_libs $corner] {
    read_liberty $lib
}
set ::clock_tree_built 1
read_constraints
set spef $build_dir/handoff/${design_name}_$corner.spef
if {$stage eq "6_final" && [file exists $spef]} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# the first tap or clock gate above a pin, and the cells between
proc root_of {iterm} {
    set depth 0
    set net [$iterm getNet]
    while {1} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return [list port $depth]
        }
        set inst [$driver getInst]
        set name [$inst getName]
        if {[string match *_tap_* $name] || [string match clk_tap_* $name]
            || [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
            return [list $name $depth]
        }
        incr depth
        set input ""
        foreach candidate [$inst getITerms] {
            if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} {
                set input $candidate
                break
            }
        }
        if {$input eq ""} {
            return [list $name $depth]
        }
        set net [$input getNet]
    }
}

set sinks 0
set out [open $build_dir/${stage}_clock_sinks_$corner.txt w]
foreach pin [all_registers -clock_pins -clock clk] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
        error "no arrival at [get_full_name $pin]"
    }
    set iterm [sta::sta_to_db_pin $pin]
    lassign [root_of $iterm] root depth
    lassign [$iterm getAvgXY] found x y
    set leaf NONE
    foreach candidate [[$iterm getNet] getITerms] {
        if {[$candidate isOutputSignal]} {
            set leaf [[[$candidate getInst] getMaster] getName]:[[$candidate getInst] getName]
        }
    }
    puts $out [format "%s %s %d %.3f %.3f %.3f %s" [get_full_name $pin] $root $depth [expr {($early + $late) / 2.0}] \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}] $leaf]
    incr sinks
}
close $out
if {$sinks == 0} {
    error "no clk sinks"
}
puts "clock branches: $sinks clk sinks written"
