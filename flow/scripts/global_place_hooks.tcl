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

# open the capture rows of the CLUT channel again, for legalization and repair
set block [ord::get_db_block]
set capture_id [odb::dbIntProperty_find $block misty_capture_blockage]
if {$capture_id ne "NULL"} {
    foreach blockage [$block getBlockages] {
        if {[$blockage getId] == [$capture_id getValue]} {
            odb::dbBlockage_destroy $blockage
            puts "global_place_hooks: capture rows of the CLUT channel opened"
        }
    }
}

# stitch the scan chains by location
source [file join [file dirname [info script]] scan_stitch.tcl]
