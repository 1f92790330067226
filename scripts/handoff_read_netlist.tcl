source flow/config.tcl
set misses 0
proc miss {text} {
    global misses
    incr misses
    puts "MISS $text"
}

# the netlist under the same top as the abstract, with the typical views
read_lefs
read_liberty [cell_lib typ]
foreach lib [macro_libs typ] {
    read_liberty $lib
}
read_verilog $build_dir/handoff/$design_name.v
read_verilog tests/cases/handoff/icc_chip.v
tee -variable log -quiet {link_design icc_chip}
if {[regexp {(?:WARNING|ERROR)[^\n]*} $log message]} {
    miss "link: $message"
}
set block [ord::get_db_block]

# instances by master, and no supply pin connected
set counts {}
set supply_connections 0
foreach inst [$block getInsts] {
    dict incr counts [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] ne "NULL"} {
            incr supply_connections
        }
    }
}
if {$supply_connections} {
    miss "$supply_connections supply pins are connected in the netlist"
}

# the routed block, read beside the netlist
set routed_db [odb::dbDatabase_create]
odb::read_db $routed_db $build_dir/6_final.odb
set routed [[$routed_db getChip] getBlock]
set routed_counts {}
foreach inst [$routed getInsts] {
    set master [$inst getMaster]
    set signal_pins [llength [lmap mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set mterm
    }]]
    if {$signal_pins} {
        dict incr routed_counts [$master getName]
    }
}
foreach master [lsort -unique [concat [dict keys $counts] [dict keys $routed_counts]]] {
    set netlist_count [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
    set routed_count [expr {[dict exists $routed_counts $master] ? [dict get $routed_counts $master] : 0}]
    if {$netlist_count != $routed_count} {
        miss "$master: $netlist_count in the netlist, $routed_count as routed"
    }
}
puts "instances [llength [$block getInsts]] of [dict size $counts] masters, as routed less the fill"

# each port reaches the same instance pins as in the routed block
set ports 0
foreach bterm [$routed getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr ports
    set name [$bterm getName]
    set routed_pins [lsort [lmap iterm [[$bterm getNet] getITerms] {
        list u_icc/[[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
    set top [$block findBTerm $name]
    if {$top eq "NULL"} {
        miss "$name is no port of the top"
        continue
    }
    set pins [lsort [lmap iterm [[$top getNet] getITerms] {
        list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
    if {$pins ne $routed_pins} {
        miss "$name reaches [llength $pins] pins in the netlist and [llength $routed_pins] as routed, or other ones"
    }
}
puts "signal ports compared with the routed block: $ports of [llength [$block getBTerms]] ports of the top"
if {$ports != [llength [$block getBTerms]]} {
    miss "the top has [llength [$block getBTerms]] ports and the routed block $ports signal ports"
}

if {$misses} {
    error "netlist read-back: $misses misses"
}
puts "netlist read-back passed"
