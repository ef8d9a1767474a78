set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ports by the edge that faces their partner
set fabric {}
set memory {}
set other {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {[regexp {^(req|rsp)_} $name]} {
        lappend fabric $name
    } elseif {[regexp {^(rd|ret|wr)_} $name]} {
        lappend memory $name
    } else {
        lappend other $name
    }
}

# west and east pins stay below the macro row
set band_bottom 0.0
foreach row [$block getRows] {
    set band_bottom [expr {max($band_bottom, double([[$row getBBox] yMax]) / $dbu)}]
}

set_io_pin_constraint -region [format "left:0-%.3f" $band_bottom] -pin_names $fabric
set_io_pin_constraint -region bottom:* -pin_names $memory
set_io_pin_constraint -region [format "right:0-%.3f" $band_bottom] -pin_names $other
puts "pins: [llength $fabric] west, [llength $memory] south, [llength $other] east"
