set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# areas after the scan swap, each plain flop counted as its scan twin
set cell_area 0.0
set macro_area 0.0
set macro_width 0.0
set macro_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $width * $height}]
        set macro_width [expr {$macro_width + $width}]
        incr macro_count
    } else {
        set cell_area [expr {$cell_area + $width * $height}]
    }
}

# the macro row sets the width, the utilization the height
foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_width [expr {$macro_width + $macro_count * $::env(MACRO_CHANNEL)}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_area [expr {($cell_area + $macro_area) / ($::env(SLICE_UTILIZATION) / 100.0)}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]

set margin $::env(SLICE_CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts [format "slice floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height]
