# after global placement: scan chains by location, then the bus repeaters
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] bus_repeaters.tcl]

# north fence taken out
# The fence has placed the register block by its ports. Kept, it would push
# every repair buffer of the register port nets below the band, so that each
# buffer added a trip of about 150 um across it.
set block [ord::get_db_block]
odb::dbGroup_destroy [$block findGroup north]
odb::dbRegion_destroy [$block findRegion north]
utl::info FLW 23 "fence north taken out after global placement"
