# after global placement: scan chains by location, then the bus repeaters
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] bus_repeaters.tcl]
