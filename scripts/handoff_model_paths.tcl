source flow/config.tcl
set corner $::env(ICC_CORNER)
if {[info exists ::env(ICC_MODEL)]} {
    set model $::env(ICC_MODEL)
} else {
    set model $build_dir/handoff/${design_name}_$corner.lib
}

# A model written from the same constraints as the block agrees with it to the rounding of its tables, since its
# output tables reuse the load points of the cell that drives each output. The limit, a tenth of the hold
# uncertainty, keeps an error of the model from taking a noticeable part of the chip's hold margin.
set tolerance 0.005

# the timing model under a top that only instantiates it
read_liberty $model
read_verilog tests/cases/handoff/icc_chip.v
link_design icc_chip
source scripts/handoff_boundary.tcl
set figures [boundary_figures]

# the same paths on the routed block
set handle [open $build_dir/handoff_check/block_$corner.txt]
set block {}
foreach line [split [string trim [read $handle]] "\n"] {
    dict set block "[lindex $line 0] [lindex $line 1]" [lindex $line 2]
}
close $handle

set misses 0
foreach key [lsort [dict keys $block]] {
    lassign [split $key] port check
    set expected [dict get $block $key]
    if {![dict exists $figures $key]} {
        puts "MISS $corner $port $check: no path in the model"
        incr misses
        continue
    }
    set slack [dict get $figures $key]
    set difference [expr {$slack - $expected}]
    set line [format "%s %-13s %-5s model %8.3f ns  block %8.3f ns  difference %7.3f ns" $corner $port $check $slack $expected $difference]
    if {abs($difference) > $tolerance} {
        puts "MISS $line"
        incr misses
    } else {
        puts $line
    }
}
if {$misses} {
    error "timing model of $corner: $misses figures differ from the block by more than $tolerance ns"
}
puts "timing model of $corner agrees with the block within $tolerance ns"
