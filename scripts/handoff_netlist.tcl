source flow/config.tcl
read_db $build_dir/6_final.odb

# cells with no signal pin, the fill, have nothing to connect at the chip
set empty_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal_pins 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signal_pins
            }
        }
        if {$signal_pins == 0} {
            lappend empty_masters [$master getName]
        }
    }
}
puts "left out: [lsort $empty_masters]"

write_verilog -remove_cells $empty_masters $build_dir/handoff/$design_name.v
puts "netlist written"
