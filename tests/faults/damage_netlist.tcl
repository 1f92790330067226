# deliberate test bug: damages a netlist so that the reset or the scan shift simulation must fail
# usage: tclsh tests/faults/damage_netlist.tcl swap_scan|cut_reset NETLIST [OUTPUT]

lassign $argv mode path output
if {$output eq ""} {
    set output $path
}
set handle [open $path]
set lines [split [read $handle] "\n"]
close $handle

# instances as written by write_verilog: a header line, then pin lines until ");"
set cells {}
set pins {}
set spans {}
set loads {}
set current ""
for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {$current eq "" && [regexp {^ (sg13g2_\w+|RM_\w+) (\\\S+ |\S+) \(} $line -> cell name]} {
        set current [string trim $name]
        dict set cells $current $cell
        set start $index
        set text ""
    }
    if {$current ne ""} {
        append text $line
        if {[regexp {\);\s*$} $line]} {
            # an escaped net name keeps its closing space
            foreach {match pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $text] {
                dict set pins $current $pin $net
                dict lappend loads [string trim $net] [list $current $pin]
            }
            dict set spans $current [list $start $index]
            set current ""
        }
    }
}
puts "[dict size $cells] instances read from $path"

# replace the net on one pin of one instance
proc reconnect {name pin net} {
    global lines spans
    lassign [dict get $spans $name] start finish
    for {set index $start} {$index <= $finish} {incr index} {
        set line [lindex $lines $index]
        if {[regsub "\\.$pin\\(\[^()\]*\\)" $line ".$pin\($net\)" line]} {
            lset lines $index $line
            return
        }
    }
    error "$name has no pin $pin"
}

# flops whose scan data input hangs on a net, directly or behind buffers
proc scan_loads {net} {
    global loads cells pins
    set found {}
    set net [string trim $net]
    if {![dict exists $loads $net]} {
        return $found
    }
    foreach load [dict get $loads $net] {
        lassign $load name pin
        if {$pin eq "SCD"} {
            lappend found $name
        } elseif {$pin eq "A" && [regexp {^sg13g2_(buf_|dlygate4sd)} [dict get $cells $name]]} {
            lappend found {*}[scan_loads [dict get $pins $name X]]
        }
    }
    return $found
}

switch $mode {
    swap_scan {
        # chain 3 loses a hundred flops: the flops at positions 100 and 200 exchange their scan data nets
        set chain {}
        set net {scan_in[3]}
        while {[llength [set next [scan_loads $net]]] == 1} {
            set flop [lindex $next 0]
            if {$flop in $chain} {
                error "chain 3 loops at $flop"
            }
            lappend chain $flop
            set net [dict get $pins $flop Q]
        }
        if {[llength $chain] < 201} {
            error "chain 3 has only [llength $chain] flops"
        }
        set first [lindex $chain 100]
        set second [lindex $chain 200]
        set first_net [dict get $pins $first SCD]
        set second_net [dict get $pins $second SCD]
        reconnect $first SCD $second_net
        reconnect $second SCD $first_net
        puts "chain 3 of [llength $chain] flops: scan data of $first and $second swapped"
    }
    cut_reset {
        # hresetn reaches no cell, as if its buffer had lost its input
        set cut 0
        foreach load [dict get $loads hresetn] {
            lassign $load name pin
            reconnect $name $pin "1'b1"
            incr cut
        }
        if {$cut == 0} {
            error "nothing is connected to hresetn"
        }
        puts "hresetn cut from $cut pins"
    }
    default {
        error "unknown mode $mode"
    }
}

set handle [open $output w]
puts -nonewline $handle [join $lines "\n"]
close $handle
