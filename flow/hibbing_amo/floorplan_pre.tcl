source [file join [file dirname [info script]] geometry.tcl]

set ::env(DIE_AREA) $::fp(die_polygon)
set ::env(CORE_AREA) $::fp(core_polygon)
