# rail feeds
# The pins on M5 along the south and north edges keep the M5 straps off the
# outermost rails. Where a rail has no via stack within reach, a short M3
# strap joins it to the next rail of its net beside that rail's stack. The
# strap stands on a track west of the stack, clear of its wide M3 landing,
# and ends in single vias whose M3 is as wide as the strap, because M3 takes
# rectangles only.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set reach [expr { round(6.0 * $dbu) }]
set m2 [$tech findLayer M2]
set m3 [$tech findLayer M3]
set via23 [$tech findVia VIA23]
set clearance [expr { round(0.108 * $dbu) }]
set via_reach 0
foreach box [$via23 getBoxes] {
  if { [$box getTechLayer] == $m3 } {
    set via_reach [$box yMax]
  }
}
set end_margin [expr { round(0.05 * $dbu) }]
set half_width [expr { [$m3 getWidth] / 2 }]
lassign [[$block findTrackGrid $m3] getGridPatternX 0] track_origin track_count track_step
set rail_step [expr { 2 * [[[lindex [$block getRows] 0] getSite] getHeight] }]

proc on_rail { pieces x margin } {
  foreach piece $pieces {
    if { $x >= [lindex $piece 0] + $margin && $x <= [lindex $piece 1] - $margin } {
      return 1
    }
  }
  return 0
}

proc nearest_distance { sorted value } {
  set best 1e12
  foreach item $sorted {
    set distance [expr { abs($item - $value) }]
    if { $distance < $best } {
      set best $distance
    }
  }
  return $best
}

set feeds 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]
  array unset rails
  array unset stacks
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if { [$box isVia] } {
        set via [$box getBlockVia]
        if { $via == "NULL" || [[$via getBottomLayer] getName] != "M2" || [[$via getTopLayer] getName] != "M3" } {
          continue
        }
        set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
        set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
        lappend stacks($y) $x
      } elseif { [$box getTechLayer] == $m2 && [$box getWireShapeType] == "FOLLOWPIN" } {
        lappend rails([expr { ([$box yMin] + [$box yMax]) / 2 }]) [list [$box xMin] [$box xMax]]
      }
    }
  }

  foreach y [array names rails] {
    set own [expr { [info exists stacks($y)] ? $stacks($y) : {} }]
    foreach piece $rails($y) {
      lassign $piece x_low x_high
      set fed {}
      foreach neighbour [list [expr { $y - $rail_step }] [expr { $y + $rail_step }]] {
        if { ![info exists stacks($neighbour)] } {
          continue
        }
        foreach x $stacks($neighbour) {
          if { $x < $x_low + $half_width * 10 || $x > $x_high - $half_width * 10 || [lsearch $fed $x] >= 0 } {
            continue
          }
          if { [nearest_distance $own $x] <= $reach } {
            continue
          }
          set track [expr { $track_origin + int(floor(double($x - $clearance - $track_origin) / $track_step)) * $track_step }]
          if { ![on_rail [list $piece] $track $end_margin] || ![on_rail $rails($neighbour) $track $end_margin] } {
            continue
          }
          odb::dbSBox_create $swire $m3 [expr { $track - $half_width }] [expr { min($y, $neighbour) - $via_reach }] \
            [expr { $track + $half_width }] [expr { max($y, $neighbour) + $via_reach }] STRIPE
          odb::dbSBox_create $swire $via23 $track $y STRIPE
          odb::dbSBox_create $swire $via23 $track $neighbour STRIPE
          lappend fed $x
          incr feeds
        }
      }
    }
  }
}
utl::report "rail feeds added: $feeds"
