source [file join [file dirname [info script]] geometry.tcl]

# The die is the L itself, and the core equals it so that port buffers can
# sit in the margins right behind their pins.
set ::env(DIE_AREA) $::fp(die_polygon)
set ::env(CORE_AREA) $::fp(die_polygon)
