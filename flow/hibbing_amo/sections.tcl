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

# hub sections
# Each row's section holds the distribution queues and response buffers of
# the slices in that row and the row's first merge stage, in a 20 um band
# right beside column c0. The west part of the hub stays free for the two
# ingress ports, the per-port merge and the port buffers.
set section_w 20.0
set section_x1 [expr { $::fp(col0) - 1.08 }]
set section_x0 [expr { $section_x1 - $section_w }]
set rows [list $::fp(row0) $::fp(row1) $::fp(row2)]
for { set row 0 } { $row < 3 } { incr row } {
  set members {}
  foreach { name column slice_row } $::fp(slices) {
    if { $slice_row == $row } {
      lappend members [string range $name [string length u_slice] end]
    }
  }
  set y0 [lindex $rows $row]
  set y1 [expr { $y0 + $::fp(slice_h) }]
  set slice_pattern "g_slice\\\\?\\\[([join $members |])\\\\?\\\]"
  set row_pattern "g_row\\\\?\\\[$row\\\\?\\\]"
  set pattern "^u_(distribute|merge)\\.($slice_pattern|$row_pattern)\\."
  fence hub_r$row [list $section_x0 $y0 $section_x1 $y1] $pattern
}

# register block, crossings and reset synchronizers, north of row r2
set north_y0 [expr { $::fp(row2) + $::fp(slice_h) + 1.08 }]
fence north [list 0 $north_y0 $::fp(notch_x) $::fp(die_h)] {^u_(csr|cdc|core_reset_sync|reg_reset_sync)\.}

# slice reset stages
# The slice's rst_n has little of the cycle left inside the slice, so each
# slice's last reset stage stands in the channel right beside its rst_n pin.
# A fence must lie on whole rows and sites, or the placer finds no room in it.
set columns [list $::fp(col0) $::fp(col1) $::fp(col2)]
set reset_pin [[[[ord::get_db] findMaster amo_slice] findMTerm rst_n] getBBox]
set reset_y [expr { ([$reset_pin yMin] + [$reset_pin yMax]) / 2.0 / $dbu }]
foreach { name column row } $::fp(slices) {
  set k [string range $name [string length u_slice] end]
  set x0 [expr { [lindex $columns $column] + $::fp(slice_w) + 1.08 }]
  set y0 [snap_down [expr { [lindex $rows $row] + $reset_y - 4.0 }] 0.27]
  set box [list $x0 $y0 [snap_down [expr { $x0 + 6.0 }] 0.054] [expr { $y0 + 30 * 0.27 }]]
  fence reset_$k $box "^slice_reset_stage\\\\?\\\[$k\\\\?\\\]\\\\?\\\[1"
}
