source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set columns [list $::fp(col0) $::fp(col1) $::fp(col2)]
set rows [list $::fp(row0) $::fp(row1) $::fp(row2)]

# slices, all unmirrored so that every pin keeps its edge
foreach { name column row } $::fp(slices) {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 3 "slice instance $name not found"
  }
  set x [lindex $columns $column]
  set y [lindex $rows $row]
  $inst setOrient R0
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus FIRM
  utl::info FLW 4 "$name at column c$column row r$row ([format %.3f $x], [format %.3f $y])"
}
