# Misty-DC hook after global placement
source [file join [file dirname [info script]] place_hooks.tcl]

# release the read-path cells, held since flow/scripts/read_path.tcl, to legalization and repair
set released 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[odb::dbBoolProperty_find $inst misty_read_path] ne "NULL"} {
        $inst setPlacementStatus PLACED
        incr released
    }
}
puts "global_place_hooks: $released read-path cells released"

# open the capture rows of the CLUT channel and the driver rows again, for legalization and repair
set block [ord::get_db_block]
set blocked [odb::dbStringProperty_find $block misty_placement_blockages]
if {$blocked ne "NULL"} {
    set opened 0
    foreach blockage [$block getBlockages] {
        if {[$blockage getId] in [$blocked getValue]} {
            odb::dbBlockage_destroy $blockage
            incr opened
        }
    }
    puts "global_place_hooks: $opened areas opened (capture rows of the CLUT channel and driver rows)"
}

# stitch the scan chains by location
source [file join [file dirname [info script]] scan_stitch.tcl]
