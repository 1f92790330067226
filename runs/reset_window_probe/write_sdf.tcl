source flow/config.tcl
set_thread_count 3
read_db $::env(PROBE_ODB)
read_libraries

# the database is clocked, so the port budgets count from the built trees
set ::clock_tree_built 1
read_constraints
set corner slow
if {[info exists ::env(PROBE_CORNER)]} {
    set corner $::env(PROBE_CORNER)
}
if {$::env(PROBE_SPEF) ne ""} {
    read_spef -corner $corner $::env(PROBE_SPEF)
} else {
    estimate_parasitics -placement
}
set_false_path -from [get_ports {test_mode scan_en}]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# OpenSTA leaves the clear arcs of the flops out unless asked, and the SDF then gives reset to Q no delay
set sta_preset_clear_arcs_enabled 1
write_verilog $::env(PROBE_OUT)/netlist.v
write_sdf -corner $corner -divider . -digits 4 -no_timestamp $::env(PROBE_OUT)/netlist.sdf
