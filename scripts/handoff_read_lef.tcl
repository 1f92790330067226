source flow/config.tcl
set report_dir $build_dir/handoff_check
file mkdir $report_dir
set misses 0
proc miss {text} {
    global misses
    incr misses
    puts "MISS $text"
}

proc microns {value} {
    format %.2f [ord::dbu_to_microns $value]
}

# the chip's view: kit LEFs, the abstract and a top that only instantiates the block
read_lefs
read_lef $build_dir/handoff/$design_name.lef
read_verilog tests/cases/handoff/icc_chip.v
tee -variable log -quiet {link_design icc_chip}
foreach line [split $log "\n"] {
    # The abstract has no timing view here, since OpenSTA reads the Liberty on its own.
    if {[regexp {(?:WARNING|ERROR)} $line] && ![string match "*ORD-2011* icc has no liberty cell*" $line]} {
        miss "link: $line"
    }
}
set inst [[ord::get_db_block] findInst u_icc]
set master [$inst getMaster]
puts "u_icc is [$master getName], class [$master getType], [microns [$master getWidth]] x [microns [$master getHeight]] um"

# every signal pin of the abstract connected by the top
set signal_pins 0
foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
    }
    incr signal_pins
    if {[$iterm getNet] eq "NULL"} {
        miss "[[$iterm getMTerm] getName] is not connected by the top"
    }
}
set top_ports [llength [[ord::get_db_block] getBTerms]]
puts "signal pins $signal_pins, ports of the top $top_ports"
if {$signal_pins != $top_ports} {
    miss "the abstract has $signal_pins signal pins and the top $top_ports ports"
}

# the routed block, read beside the chip's view
set routed_db [odb::dbDatabase_create]
odb::read_db $routed_db $build_dir/6_final.odb
set routed [[$routed_db getChip] getBlock]
set die [$routed getDieArea]
set width [$die dx]
set height [$die dy]
if {[$master getWidth] != $width || [$master getHeight] != $height} {
    miss "outline differs from the routed die, [microns $width] x [microns $height] um"
}

# pins: name, direction, layer and shape as routed
set edges [open $report_dir/pins.rpt w]
set routed_names {}
foreach bterm [$routed getBTerms] {
    set name [$bterm getName]
    lappend routed_names $name
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        miss "$name is missing from the abstract"
        continue
    }
    if {[$mterm getIoType] ne [$bterm getIoType] || [$mterm getSigType] ne [$bterm getSigType]} {
        miss "$name is [$mterm getIoType] [$mterm getSigType] in the abstract, [$bterm getIoType] [$bterm getSigType] as routed"
    }
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
        set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
        puts "$name [$mterm getSigType], [llength $shapes] straps on $layers"
        continue
    }
    set routed_shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend routed_shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {[lsort $shapes] ne [lsort $routed_shapes]} {
        miss "$name has shapes $shapes in the abstract, $routed_shapes as routed"
    }
    # edge and the pin's centre along it
    lassign [lindex $shapes 0] layer x0 y0 x1 y1
    if {$x0 == 0} {
        set edge west
        set position [expr {($y0 + $y1) / 2}]
    } elseif {$x1 == $width} {
        set edge east
        set position [expr {($y0 + $y1) / 2}]
    } elseif {$y1 == $height} {
        set edge north
        set position [expr {($x0 + $x1) / 2}]
    } elseif {$y0 == 0} {
        set edge south
        set position [expr {($x0 + $x1) / 2}]
    } else {
        set edge inside
        set position $x0
        miss "$name does not touch the outline"
    }
    puts $edges "$name [string tolower [$mterm getIoType]] $layer $edge [microns $position]"
}
close $edges
foreach mterm [$master getMTerms] {
    if {[$mterm getName] ni $routed_names} {
        miss "[$mterm getName] is in the abstract but not in the routed block"
    }
}
puts "pins compared with the routed block: [llength $routed_names]"

# The keep-out must be an obstruction on every layer that the routed block keeps out of it, except TopMetal2,
# which belongs to the chip and carries its supply straps across the whole block.
set obstructions {}
foreach box [$master getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set closed {}
foreach blockage [$routed getObstructions] {
    set box [$blockage getBBox]
    set layer [[$box getTechLayer] getName]
    set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$layer eq "TopMetal2"} {
        continue
    }
    set covered 0
    if {[dict exists $obstructions $layer]} {
        foreach rect [dict get $obstructions $layer] {
            lassign $rect x0 y0 x1 y1
            if {$x0 <= [$box xMin] && $y0 <= [$box yMin] && $x1 >= [$box xMax] && $y1 >= [$box yMax]} {
                set covered 1
            }
        }
    }
    if {$covered} {
        lappend closed $layer
    } else {
        miss "keep-out [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] is open on $layer"
    }
}
if {[dict exists $obstructions TopMetal2]} {
    miss "TopMetal2 is obstructed, and it belongs to the chip"
}
if {![llength $closed]} {
    miss "the routed block has no keep-out"
}
lassign $keepout x0 y0 x1 y1
puts "keep-out [microns $x0] [microns $y0] [microns $x1] [microns $y1] um obstructed on [lsort -unique $closed]"

# no pin of the block inside the keep-out
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                miss "[$mterm getName] has a shape inside the keep-out"
            }
        }
    }
}

if {$misses} {
    error "abstract read-back: $misses misses"
}
puts "abstract read-back passed"
