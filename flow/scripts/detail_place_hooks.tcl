# Misty-DC hook before detailed placement
source [file join [file dirname [info script]] place_hooks.tcl]

# release the read-register regions
# Global placement has put every read register in its channel beside its macro. The legalizer treats a region as a
# fence, and the buffers that repair adds beside those registers must be able to share the channel.
set block [ord::get_db_block]
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    puts "released region [$region getName]"
    odb::dbRegion_destroy $region
}
