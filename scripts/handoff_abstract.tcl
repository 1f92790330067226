source flow/config.tcl
set_thread_count $threads
read_db $build_dir/6_final.odb

# The keep-out's TopMetal2 blockage only keeps the block's own router out. TopMetal2 belongs to the chip, whose
# supply straps cross the whole block, so the blockage is dropped before every occupied layer is covered.
foreach obstruction [[ord::get_db_block] getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "TopMetal2"} {
        odb::dbObstruction_destroy $obstruction
    }
}

write_abstract_lef -bloat_occupied_layers $build_dir/handoff/$design_name.lef
puts "abstract written"
