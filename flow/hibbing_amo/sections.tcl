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

# register block, crossings and reset synchronizers, north of row r2, for
# global placement only
set north_y0 [expr { $::fp(row2) + $::fp(slice_h) + 1.08 }]
fence north [list 0 $north_y0 $::fp(notch_x) $::fp(die_h)] {^u_(csr|cdc|core_reset_sync|reg_reset_sync)\.}

# channels and the east margin
# Without a bound, timing-driven placement drew the hub logic that talks to
# the slices of columns c1 and c2 out of the hub into the channels next to
# them, about 8,000 logic cells with their repair buffers, and their wires
# then crossed the slices twice. With the channels closed, it put the
# distribution queues of those slices in the south margin instead. Soft
# blockages keep global placement out of the channels, the east margin and
# the south margin above the port buffers' rows; the clock tree, the repair
# buffers and the bus repeaters may still stand there.
proc minus_boxes { rects boxes } {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    set pieces {}
    foreach rect $rects {
      lassign $rect x0 y0 x1 y1
      if { $bx0 >= $x1 || $bx1 <= $x0 || $by0 >= $y1 || $by1 <= $y0 } {
        lappend pieces $rect
        continue
      }
      if { $by0 > $y0 } { lappend pieces [list $x0 $y0 $x1 $by0] }
      if { $by1 < $y1 } { lappend pieces [list $x0 $by1 $x1 $y1] }
      set my0 [expr { max($y0, $by0) }]
      set my1 [expr { min($y1, $by1) }]
      if { $bx0 > $x0 } { lappend pieces [list $x0 $my0 $bx0 $my1] }
      if { $bx1 < $x1 } { lappend pieces [list $bx1 $my0 $x1 $my1] }
    }
    set rects $pieces
  }
  return $rects
}

set slice_w $::fp(slice_w)
set slice_h $::fp(slice_h)
set east [expr { $::fp(die_w) - $::fp(core_inset) }]
set r0_top [expr { $::fp(row0) + $slice_h }]
set r1_top [expr { $::fp(row1) + $slice_h }]
set r2_top [expr { $::fp(row2) + $slice_h }]
set c0_east [expr { $::fp(col0) + $slice_w }]
set c1_east [expr { $::fp(col1) + $slice_w }]
set c2_east [expr { $::fp(col2) + $slice_w }]
set port_rows 6.0
set channels [list \
  [list $::fp(col0) $port_rows $east $::fp(row0)] \
  [list $::fp(col0) $r0_top $east $::fp(row1)] \
  [list $::fp(col0) $r1_top $::fp(notch_x) $::fp(row2)] \
  [list $::fp(notch_x) $r1_top $east $::fp(notch_y)] \
  [list $c0_east $::fp(row0) $::fp(col1) $r2_top] \
  [list $c1_east $::fp(row0) $::fp(col2) $r1_top] \
  [list $c1_east $::fp(row2) $::fp(notch_x) $r2_top] \
  [list $c2_east $::fp(row0) $east $r1_top]]
set fences {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend fences [list [expr { double([$box xMin]) / $dbu }] [expr { double([$box yMin]) / $dbu }] \
      [expr { double([$box xMax]) / $dbu }] [expr { double([$box yMax]) / $dbu }]]
  }
}
set blocked 0
foreach rect [minus_boxes $channels $fences] {
  lassign $rect x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block [expr { round($x0 * $dbu) }] [expr { round($y0 * $dbu) }] \
    [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }]]
  $blockage setSoft
  incr blocked
}
utl::info FLW 22 "$blocked soft blockages over the channels and the margins"

# The reset bypasses are kept cells in the rtl, but that mark does not reach
# the layout's database. Placement repair of run 153 remapped the core
# bypass into gates through which core_rst_n reaches three ingress clock
# gates past the test_mode case analysis, so the sign-off's crossings check
# failed.
foreach name {u_core_reset_sync.u_bypass u_core_reset_sync.u_bypass_invert
              u_reg_reset_sync.u_bypass u_reg_reset_sync.u_bypass_invert} {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 96 "kept cell $name is not in the netlist"
  }
  $inst setDoNotTouch 1
}
