source [file join [file dirname [info script]] slices.tcl]
source [file join [file dirname [info script]] pins.tcl]
