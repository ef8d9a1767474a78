source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc fence { name box pattern } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [expr { round($x0 * $dbu) }] [expr { round($y0 * $dbu) }] \
    [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if { [regexp $pattern [$inst getName]] } {
      $group addInst $inst
      incr count
    }
  }
  if { $count == 0 } {
    utl::error FLW 20 "fence $name matches no instance"
  }
  utl::info FLW 21 "fence $name: $count instances in ($x0, $y0) ($x1, $y1)"
}

# The hub's units carry no fence. Row sections fenced beside column c0 packed
# the buses of every row into their west edge, where global routing
# overflowed. Spread over the 100 um hub by the placer, the same logic
# routes.
set rows [list $::fp(row0) $::fp(row1) $::fp(row2)]

set columns [list $::fp(col0) $::fp(col1) $::fp(col2)]

# register block, crossings and reset synchronizers, north of row r2
set north_y0 [expr { $::fp(row2) + $::fp(slice_h) + 1.08 }]
fence north [list 0 $north_y0 $::fp(notch_x) $::fp(die_h)] {^u_(csr|cdc|core_reset_sync|reg_reset_sync)\.}

# slice reset stages
# The slice's rst_n has little of the cycle left inside the slice, so each
# slice's last reset stage stands in the channel right beside its rst_n pin.
# A fence must lie on whole rows and sites, or the placer finds no room in it.
set reset_pin [[[[ord::get_db] findMaster amo_slice] findMTerm rst_n] getBBox]
set reset_y [expr { ([$reset_pin yMin] + [$reset_pin yMax]) / 2.0 / $dbu }]
foreach { name column row } $::fp(slices) {
  set k [string range $name [string length u_slice] end]
  set x0 [expr { [lindex $columns $column] + $::fp(slice_w) + 1.08 }]
  set y0 [snap_down [expr { [lindex $rows $row] + $reset_y - 4.0 }] 0.27]
  set box [list $x0 $y0 [snap_down [expr { $x0 + 6.0 }] 0.054] [expr { $y0 + 30 * 0.27 }]]
  fence reset_$k $box "^slice_reset_stage\\\\?\\\[$k\\\\?\\\]\\\\?\\\[1"
}
