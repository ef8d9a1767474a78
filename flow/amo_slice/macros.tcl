set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# macros by unit
set operand_macros {}
set staging_macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[string match *u_oq_ram* $name]} {
        lappend operand_macros $name
    } elseif {[string match *u_sb_ram* $name]} {
        lappend staging_macros $name
    } else {
        utl::error FLW 920 "macro $name belongs to no unit of the floorplan"
    }
}
set operand_macros [lsort -dictionary $operand_macros]
set staging_macros [lsort -dictionary $staging_macros]
if {[llength $operand_macros] != 4 || [llength $staging_macros] != 4} {
    utl::error FLW 921 "expected four operand-queue and four staging-buffer macros"
}

# one row under the north edge, pin edges toward the middle
set master [[$block findInst [lindex $operand_macros 0]] getMaster]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set bottom [expr {floor(($core_top - $height) / $row_height) * $row_height}]
set core_width [expr {double([$core dx]) / $dbu}]
set pitch [expr {$core_width / 8.0}]
set channel [expr {$pitch - $width}]

set x $core_left
foreach name $operand_macros {
    place_macro -macro_name $name -location [list $x $bottom] -orientation MY
    set x [expr {$x + $pitch}]
}
foreach name $staging_macros {
    place_macro -macro_name $name -location [list [expr {$x + $channel}] $bottom] -orientation R0
    set x [expr {$x + $pitch}]
}

# no rows in the band of the macro row, so its pin channels stay free of cells
set halo 2.0
set band_bottom [expr {int(($bottom - $halo) * $dbu)}]
foreach row [$block getRows] {
    if {[[$row getBBox] yMax] > $band_bottom} { odb::dbRow_destroy $row }
}
foreach name [concat $operand_macros $staging_macros] {
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
}
puts [format "macro row: pitch %.3f um, pin channel %.3f um, bottom %.3f um" $pitch $channel $bottom]

# Cells may fill only half of a strip under the macro row, which leaves
# routing room where the 1,600 macro pins turn south into the logic.
set strip [expr {int(8.0 * $dbu)}]
set blockage [odb::dbBlockage_create $block [$core xMin] [expr {$band_bottom - $strip}] [$core xMax] $band_bottom]
$blockage setMaxDensity 50
$blockage setSoft
