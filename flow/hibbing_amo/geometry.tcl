proc snap_down { value step } {
  return [expr { floor($value / $step + 1e-6) * $step }]
}

proc snap_up { value step } {
  return [expr { ceil($value / $step - 1e-6) * $step }]
}

# slice size
set slice_master [[ord::get_db] findMaster amo_slice]
if { $slice_master == "NULL" } {
  utl::error FLW 1 "amo_slice is not among the loaded LEF masters"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set ::fp(slice_w) [expr { double([$slice_master getWidth]) / $dbu }]
set ::fp(slice_h) [expr { double([$slice_master getHeight]) / $dbu }]

# targets
set ::fp(hub_w) 100.0
set ::fp(channel) 12.0
set ::fp(margin) 10.0
set ::fp(south_margin) 36.0
set ::fp(notch_w_share) 0.30
set ::fp(notch_h_share) 0.40
set ::fp(notch_clearance) 6.0
set ::fp(notch_gap) 8.0
set ::fp(north_min) 30.0

# Slice origins snap to 0.432 um in x (site and M5 pitch) and 2.16 um in y
# (row and M4 pitch), so the slice pins stay on the top's tracks.
set ::fp(step_x) 0.432
set ::fp(step_y) 2.16

# slice columns and rows
set ::fp(col0) [snap_up $::fp(hub_w) $::fp(step_x)]
set ::fp(col1) [snap_down [expr { $::fp(col0) + $::fp(slice_w) + $::fp(channel) }] $::fp(step_x)]
set ::fp(col2) [snap_down [expr { $::fp(col1) + $::fp(slice_w) + $::fp(channel) }] $::fp(step_x)]
set ::fp(row0) [snap_up $::fp(south_margin) $::fp(step_y)]
set ::fp(row1) [snap_down [expr { $::fp(row0) + $::fp(slice_h) + $::fp(channel) }] $::fp(step_y)]
set ::fp(row2) [snap_down [expr { $::fp(row1) + $::fp(slice_h) + $::fp(channel) }] $::fp(step_y)]

# die and notch
# The notch takes 30% of the die width and must stay notch_gap east of
# column c1, so a hub wider than about 55 um needs a wider east margin.
set c1_east [expr { $::fp(col1) + $::fp(slice_w) }]
set width_for_margin [expr { $::fp(col2) + $::fp(slice_w) + $::fp(margin) }]
set width_for_notch [expr { ($c1_east + $::fp(notch_gap)) / (1.0 - $::fp(notch_w_share)) }]
set ::fp(die_w) [snap_up [expr { max($width_for_margin, $width_for_notch) }] $::fp(step_x)]
set r1_top [expr { $::fp(row1) + $::fp(slice_h) }]
set r2_top [expr { $::fp(row2) + $::fp(slice_h) }]
set height_for_notch [expr { ($r1_top + $::fp(notch_clearance)) / (1.0 - $::fp(notch_h_share)) }]
set height_for_strip [expr { $r2_top + $::fp(north_min) }]
set ::fp(die_h) [snap_up [expr { max($height_for_notch, $height_for_strip) }] $::fp(step_y)]
set ::fp(notch_x) [snap_up [expr { $::fp(die_w) * (1.0 - $::fp(notch_w_share)) }] $::fp(step_x)]
set ::fp(notch_y) [snap_up [expr { $::fp(die_h) * (1.0 - $::fp(notch_h_share)) }] $::fp(step_y)]
if { $::fp(notch_x) < $::fp(col1) + $::fp(slice_w) } {
  utl::error FLW 2 "notch at x $::fp(notch_x) overlaps slice column c1"
}

# Each column's memory pins lie below it, one span per slice in queue
# order. The slice of row r0 takes the middle span of its column (the east
# one in column c2), because its own south pins crowd the east end of its
# edge and its bus runs straight down into the margin. The buses that cross
# it then shift outwards to the outer spans, and the worst cut through the
# south margin carries 834 wires in column c0 where the queue order by row
# needed 949.
set ::fp(slices) {
  u_slice1 0 0
  u_slice0 0 1
  u_slice2 0 2
  u_slice4 1 0
  u_slice3 1 1
  u_slice5 1 2
  u_slice7 2 0
  u_slice6 2 1
}

set ::fp(die_polygon) [list 0 0 $::fp(die_w) 0 $::fp(die_w) $::fp(notch_y) \
  $::fp(notch_x) $::fp(notch_y) $::fp(notch_x) $::fp(die_h) 0 $::fp(die_h)]

# The core stands one row inside the die, so that the outermost rails and
# straps end within the die.
set ::fp(core_inset) 0.27
set inset $::fp(core_inset)
set ::fp(core_polygon) [list $inset $inset \
  [expr { $::fp(die_w) - $inset }] $inset \
  [expr { $::fp(die_w) - $inset }] [expr { $::fp(notch_y) - $inset }] \
  [expr { $::fp(notch_x) - $inset }] [expr { $::fp(notch_y) - $inset }] \
  [expr { $::fp(notch_x) - $inset }] [expr { $::fp(die_h) - $inset }] \
  $inset [expr { $::fp(die_h) - $inset }]]
