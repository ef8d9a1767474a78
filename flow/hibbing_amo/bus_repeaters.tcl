# The buses of the north slices' memory ports and of the fabric ports of
# columns c1 and c2 cross other slices, where only M6 and M7 are open and no
# cell can stand. Repair moved the buffers that it wanted over a slice to the
# nearest free rows, mostly the hub's edge or a column channel, and drew the
# buses into the channels. Each such net gets a chain of repeaters on its
# straight path instead, in every channel that it crosses and at the end of
# the crossing. The chains are fixed and kept from repair; the net from the
# last repeater on stays free.
source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::rep_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
if { $::rep_master == "NULL" } {
  utl::error FLW 50 "the repeater cell BUFx8_ASAP7_75t_L is not loaded"
}
set ::rep_w [$::rep_master getWidth]
set ::place_master ""
# the channel chains have more stages than a crossing over the slices, so
# their repeaters are larger to keep the stage delay down
set ::chan_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
if { $::chan_master == "NULL" } {
  utl::error FLW 54 "the repeater cell BUFx12f_ASAP7_75t_L is not loaded"
}

# The repeaters that drive a crossing of a slice are BUFx24, but for those
# in the south band, where larger cells pushed the row r0 slices' own port
# nets aside and setup was missed at global route (run 147). With BUFx8
# drivers 611 pins were over the 120 ps limit at SS in the sign-off's
# parasitics, with BUFx16f 391 and with BUFx24 279 (runs 152 and 153).
set ::big_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
if { $::big_master == "NULL" } {
  utl::error FLW 55 "the repeater cell BUFx24_ASAP7_75t_L is not loaded"
}

proc um { value } {
  return [expr { round($value * [[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# row segments, indexed by their y, and what is taken in each
set ::row_h 0
set ::row_y0 1e12
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend segments [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
  set ::row_h [expr { [$box yMax] - [$box yMin] }]
  set ::row_y0 [expr { min($::row_y0, [$box yMin]) }]
}
set ::seg_count 0
foreach segment $segments {
  lassign $segment y x0 x1 orient site_w
  set id $::seg_count
  incr ::seg_count
  set ::seg($id) $segment
  set ::busy($id) {}
  dict lappend ::rows_at [expr { ($y - $::row_y0) / $::row_h }] $id
}

proc mark_busy { x0 y0 x1 y1 } {
  set first [expr { int(floor(double($y0 - $::row_y0) / $::row_h)) }]
  set last [expr { int(ceil(double($y1 - $::row_y0) / $::row_h)) - 1 }]
  for { set index $first } { $index <= $last } { incr index } {
    if { ![dict exists $::rows_at $index] } {
      continue
    }
    foreach id [dict get $::rows_at $index] {
      lassign $::seg($id) y sx0 sx1
      if { $x1 > $sx0 && $x0 < $sx1 } {
        lappend ::busy($id) [list $x0 $x1]
        set ::busy($id) [lsort -integer -index 0 $::busy($id)]
      }
    }
  }
}

# fixed cells and fences are taken
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || ![$inst isFixed] } {
    continue
  }
  set box [$inst getBBox]
  mark_busy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    mark_busy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# nearest free place in one row segment to tx, inside lo to hi, or {}
proc place_in_row { id tx lo hi } {
  lassign $::seg($id) y sx0 sx1 orient site_w
  set lo [expr { max($lo, $sx0) }]
  set hi [expr { min($hi, $sx1) }]
  set best {}
  set best_d 1e12
  set cursor $lo
  foreach interval [concat $::busy($id) [list [list $hi $hi]]] {
    lassign $interval start end
    set gap_lo [expr { $sx0 + int(ceil(double($cursor - $sx0) / $site_w)) * $site_w }]
    set gap_hi [expr { min($start, $hi) - $::rep_w }]
    if { $gap_hi >= $gap_lo } {
      set p [expr { min(max($tx, $gap_lo), $gap_hi) }]
      set p [expr { $sx0 + ((($p - $sx0) / $site_w) * $site_w) }]
      if { $p < $gap_lo } {
        set p $gap_lo
      }
      set d [expr { abs($p - $tx) }]
      if { $d < $best_d } {
        set best $p
        set best_d $d
      }
    }
    if { $start > $tx + $best_d } {
      break
    }
    set cursor [expr { max($cursor, $end) }]
    if { $cursor >= $hi } {
      break
    }
  }
  return $best
}

# nearest free place to (tx, ty) inside a box in um, as {x y orient} in dbu
proc take_place { tx ty x_lo y_lo x_hi y_hi } {
  set tx [um $tx]
  set ty [um $ty]
  set x_lo [um $x_lo]
  set x_hi [um $x_hi]
  set first [expr { int(ceil(double([um $y_lo] - $::row_y0) / $::row_h)) }]
  set last [expr { int(floor(double([um $y_hi] - $::row_y0) / $::row_h)) - 1 }]
  set centre [expr { int(round(double($ty - $::row_y0) / $::row_h)) }]
  set centre [expr { min(max($centre, $first), $last) }]
  set best {}
  set best_cost 1e12
  for { set offset 0 } { $offset <= $last - $first } { incr offset } {
    set indices [list [expr { $centre - $offset }]]
    if { $offset > 0 } {
      lappend indices [expr { $centre + $offset }]
    }
    set done 1
    foreach index $indices {
      if { $index < $first || $index > $last } {
        continue
      }
      set dy [expr { abs($::row_y0 + $index * $::row_h - $ty) }]
      if { $dy >= $best_cost } {
        continue
      }
      set done 0
      if { ![dict exists $::rows_at $index] } {
        continue
      }
      foreach id [dict get $::rows_at $index] {
        set p [place_in_row $id $tx $x_lo $x_hi]
        if { $p != {} && abs($p - $tx) + $dy < $best_cost } {
          set best_cost [expr { abs($p - $tx) + $dy }]
          set best [list $id $p]
        }
      }
    }
    if { $done } {
      break
    }
  }
  if { $best == {} } {
    utl::error FLW 51 "no free place for a repeater near ($tx, $ty)"
  }
  lassign $best id p
  lassign $::seg($id) y sx0 sx1 orient
  lappend ::busy($id) [list $p [expr { $p + $::rep_w }]]
  set ::busy($id) [lsort -integer -index 0 $::busy($id)]
  return [list $p $y $orient $::place_master]
}

# take_place for a repeater that drives a crossing
proc take_big { args } {
  set saved_w $::rep_w
  set saved_master $::place_master
  set ::rep_w [$::big_master getWidth]
  set ::place_master $::big_master
  set place [take_place {*}$args]
  set ::rep_w $saved_w
  set ::place_master $saved_master
  return $place
}

set ::repeaters 0
proc add_repeater { name place } {
  set block [ord::get_db_block]
  lassign $place x y orient master
  if { $master == "" } {
    set master $::rep_master
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  incr ::repeaters
  return $inst
}

proc new_net { name } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if { $net == "NULL" } {
    utl::error FLW 52 "net $name exists already"
  }
  return $net
}

# chain between a slice pin and its net, places listed from the driver
proc splice { iterm places } {
  set net [$iterm getNet]
  set base "bus_[regsub -all {[][/.]} "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]" _]"
  set kept {}
  $iterm disconnect
  if { [$iterm isOutputSignal] } {
    set previous [new_net "${base}_n0"]
    $iterm connect $previous
    lappend kept $previous
    set count [llength $places]
    for { set k 0 } { $k < $count } { incr k } {
      set inst [add_repeater "${base}_r$k" [lindex $places $k]]
      lappend kept $inst
      [$inst findITerm A] connect $previous
      if { $k == $count - 1 } {
        set previous $net
      } else {
        set previous [new_net "${base}_n[expr { $k + 1 }]"]
        lappend kept $previous
      }
      [$inst findITerm Y] connect $previous
    }
  } else {
    set previous $net
    set k 0
    foreach place $places {
      set inst [add_repeater "${base}_r$k" $place]
      lappend kept $inst
      [$inst findITerm A] connect $previous
      set previous [new_net "${base}_n[incr k]"]
      lappend kept $previous
      [$inst findITerm Y] connect $previous
    }
    $iterm connect $previous
  }
  foreach object $kept {
    $object setDoNotTouch 1
  }
}

# whether a slice pin's net is one to repeat
proc repeatable { iterm } {
  set mterm [$iterm getMTerm]
  if { [$mterm getSigType] != "SIGNAL" || [regexp {^(scan_|test_mode|core_clk|rst_n)} [$mterm getName]] } {
    return 0
  }
  set net [$iterm getNet]
  if { $net == "NULL" || [$net isDoNotTouch] || [$net isSpecial] } {
    return 0
  }
  set others 0
  set driven [llength [$net getBTerms]]
  foreach other [$net getITerms] {
    if { $other == $iterm } {
      continue
    }
    incr others
    if { [$other isOutputSignal] } {
      if { [string match TIE* [[[$other getInst] getMaster] getName]] } {
        return 0
      }
      set driven 1
    }
  }
  if { [$iterm isOutputSignal] } {
    return [expr { $others + [llength [$net getBTerms]] > 0 }]
  }
  return $driven
}

# the edge of the slice that a pin stands on
proc pin_edge { iterm } {
  set inst [$iterm getInst]
  set slice [$inst getBBox]
  set pin [$iterm getBBox]
  set near [um 0.1]
  if { [$pin yMin] - [$slice yMin] < $near } {
    return south
  }
  if { [$pin xMin] - [$slice xMin] < $near } {
    return west
  }
  return other
}

# channels and bands, in um
set halo 1.08
set slice_w $::fp(slice_w)
set slice_h $::fp(slice_h)
set row_tops [list [expr { $::fp(row0) + $slice_h }] [expr { $::fp(row1) + $slice_h }]]
# row channel below row r (1 or 2): {bottom top} of its rows
proc row_channel { r } {
  set bottom [expr { [lindex [list $::fp(row0) $::fp(row1)] [expr { $r - 1 }]] + $::fp(slice_h) + 1.08 }]
  set top [expr { [lindex [list $::fp(row0) $::fp(row1) $::fp(row2)] $r] - 1.08 }]
  return [list $bottom $top]
}
# column channel west of column c (1 or 2): {west east} of its rows
proc column_channel { c } {
  set west [expr { [lindex [list $::fp(col0) $::fp(col1)] [expr { $c - 1 }]] + $::fp(slice_w) + 1.08 }]
  set east [expr { [lindex [list $::fp(col0) $::fp(col1) $::fp(col2)] $c] - 1.08 }]
  return [list $west $east]
}
# south band, clear of the port buffers and the row r0 pins
set ::bus(south_lo) 8.0
set ::bus(south_hi) [expr { $::fp(row0) - 6.0 }]
# east band of the hub
set ::bus(hub_hi) [expr { $::fp(col0) - $halo }]
set ::bus(hub_lo) [expr { $::bus(hub_hi) - 12.0 }]
set ::bus(reach) 12.0

# Every chain has a repeater in the channel next to its slice pin, in both
# directions, so that the jog to the track stays on a short net and each
# crossing runs straight from channel to channel. The south band's
# repeaters stand at its top, next to row r0.
proc south_places { r x direction } {
  set places {}
  set out [expr { $direction == "output" }]
  # The channel repeater next to the slice pin stands at the far side of
  # the row channel, above the slice that the chain crosses next, so that
  # the crossing is some 10 um shorter; the pin's own segment spans the
  # channel.
  lassign [row_channel $r] bottom top
  set box [list [expr { $x - $::bus(reach) }] $bottom [expr { $x + $::bus(reach) }] [expr { $bottom + 6.0 }]]
  if { $out } {
    lappend places [take_big $x $bottom {*}$box]
  } else {
    lappend places [take_place $x $bottom {*}$box]
  }
  if { $r == 2 } {
    lassign [row_channel 1] bottom1 top1
    lappend places [take_big $x $bottom1 [expr { $x - $::bus(reach) }] $bottom1 [expr { $x + $::bus(reach) }] [expr { $bottom1 + 6.0 }]]
  }
  lappend places [take_place $x $::bus(south_hi) [expr { $x - $::bus(reach) }] $::bus(south_lo) [expr { $x + $::bus(reach) }] $::bus(south_hi)]
  if { !$out } {
    set places [lreverse $places]
  }
  return $places
}

# A slice output whose loads all stand in the hub gets a chain on into the
# hub as well, from the hub's east edge (or, in column c0, from the pin) to
# the middle of its loads, with a repeater at least every hub_step um along
# the path, across first and then along the hub. Repair would otherwise
# string its smallest buffers on these nets, which grow to some 300 um
# where a response bus meets the response slots of its bit, and the second
# stepping's transition repair then adds more of them.
set ::bus(hub_step) 60.0
# The buffers that timing-driven placement put on such a net are taken out
# first, so that the chain runs to the loads themselves.
proc collapse_buffers { net } {
  set removed 0
  set again 1
  while { $again } {
    set again 0
    foreach other [$net getITerms] {
      set inst [$other getInst]
      set master [$inst getMaster]
      if { ![$other isInputSignal] || [$inst isDoNotTouch] || ![string match BUF* [$master getName]]
           || [string match bus_* [$inst getName]] } {
        continue
      }
      set out [[$inst findITerm Y] getNet]
      if { $out == "NULL" || [llength [$out getBTerms]] > 0 || [$out isDoNotTouch] } {
        continue
      }
      foreach load [$out getITerms] {
        if { [$load getInst] != $inst } {
          $load disconnect
          $load connect $net
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out
      incr removed
      set again 1
      break
    }
  }
  incr ::hub_collapsed $removed
}
set ::hub_collapsed 0

# loads' middle in um, or {} where a load stands outside the hub or the net
# leaves the block
proc hub_loads { iterm } {
  set net [$iterm getNet]
  if { [llength [$net getBTerms]] > 0 } {
    return {}
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach other [$net getITerms] {
    if { $other != $iterm && [[[$other getInst] getBBox] xMin] >= round($::fp(col0) * $dbu) } {
      return {}
    }
  }
  collapse_buffers $net
  set sx 0.0
  set sy 0.0
  set count 0
  foreach other [$net getITerms] {
    if { $other == $iterm } {
      continue
    }
    set box [[$other getInst] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
    if { $x >= $::fp(col0) } {
      return {}
    }
    set sx [expr { $sx + $x }]
    set sy [expr { $sy + $y }]
    incr count
  }
  if { $count == 0 } {
    return {}
  }
  return [list [expr { $sx / $count }] [expr { $sy / $count }]]
}

# repeaters from (x0, y0) towards the loads' middle, listed from the driver;
# with at_start, the first stands at (x0, y0) itself, because a slice's own
# output driver carried no more than a few um of wire within the transition
# limit
proc hub_places { iterm x0 y0 { at_start 0 } } {
  set target [hub_loads $iterm]
  if { $target == {} } {
    return {}
  }
  lassign $target x1 y1
  set across [expr { abs($x1 - $x0) }]
  set along [expr { abs($y1 - $y0) }]
  set total [expr { $across + $along }]
  set stages [expr { int(ceil($total / $::bus(hub_step))) - 1 }]
  if { $stages < 1 && !$at_start } {
    return {}
  }
  set places {}
  set saved_w $::rep_w
  set ::rep_w [$::chan_master getWidth]
  set ::place_master $::chan_master
  set first [expr { $at_start ? 0 : 1 }]
  for { set k $first } { $k <= $stages } { incr k } {
    set d [expr { $total * $k / ($stages + 1) }]
    if { $d <= $across } {
      set px [expr { $x0 + ($x1 > $x0 ? $d : -$d) }]
      set py $y0
    } else {
      set px $x1
      set py [expr { $y0 + ($y1 > $y0 ? 1 : -1) * ($d - $across) }]
    }
    set px [expr { min($px, $::bus(hub_hi) - 1.0) }]
    lappend places [take_place $px $py [expr { $px - $::bus(reach) }] [expr { $py - $::bus(reach) }] \
      [expr { min($px + $::bus(reach), $::bus(hub_hi)) }] [expr { $py + $::bus(reach) }]]
    incr ::hub_repeaters
  }
  set ::rep_w $saved_w
  set ::place_master ""
  return $places
}
set ::hub_repeaters 0

# The fabric pins take the lower three quarters of the slice's west edge,
# and the buses of columns c1 and c2 cross column c0 in the same rows. Each
# bus takes evenly spaced tracks over the slice's height, its order kept,
# the two buses over column c0 interleaved, and every repeater of a chain
# stands on its track. The jog from the pin to the track is made in the
# column channel west of the slice.
proc west_places { c track direction iterm } {
  set places {}
  set out [expr { $direction == "output" }]
  lassign [column_channel $c] west east
  lassign [column_channel 1] west1 east1
  if { $c == 1 } {
    # at the west side of the channel, next to column c0, so that the
    # crossing of column c0 is some 10 um shorter
    set box [list $west1 [expr { $track - $::bus(reach) }] $east1 [expr { $track + $::bus(reach) }]]
    if { $out } {
      lappend places [take_big $west1 $track {*}$box]
    } else {
      lappend places [take_place $west1 $track {*}$box]
    }
  } else {
    set box [list $west [expr { $track - $::bus(reach) }] $east [expr { $track + $::bus(reach) }]]
    if { $out } {
      lappend places [take_big $east $track {*}$box]
    } else {
      lappend places [take_place $east $track {*}$box]
    }
    lappend places [take_big $west1 $track $west1 [expr { $track - $::bus(reach) }] $east1 [expr { $track + $::bus(reach) }]]
  }
  set box [list $::bus(hub_lo) [expr { $track - $::bus(reach) }] $::bus(hub_hi) [expr { $track + $::bus(reach) }]]
  if { $out } {
    lappend places [take_place $::bus(hub_hi) $track {*}$box]
    lappend places {*}[hub_places $iterm $::bus(hub_hi) $track]
  } else {
    lappend places [take_big $::bus(hub_hi) $track {*}$box]
  }
  if { !$out } {
    set places [lreverse $places]
  }
  return $places
}

# The bits of a bus that run down a column channel get a repeater in the
# row channel next to their slice, one beside the middle of each slice that
# they pass and one in the south band, so that no segment in the crowded
# channel runs much over 75 um. A slice output first drives a repeater
# right below its pin, since its own driver did not carry the jog of up to
# 100 um along the row channel to the column channel: 76 of the slice's
# outputs and 98 of the first channel repeaters' inputs were over the
# 120 ps limit in the sign-off's parasitics of the channel plan (run 151).
proc channel_places { r c x direction pin_x } {
  set places {}
  set saved_w $::rep_w
  set ::rep_w [$::chan_master getWidth]
  set ::place_master $::chan_master
  lassign [column_channel [expr { $c + 1 }]] west east
  set reach [expr { 2 * $::bus(reach) }]
  if { $direction == "output" } {
    lassign [row_channel $r] bottom top
    lappend places [take_place $pin_x $top [expr { $pin_x - $::bus(reach) }] \
      [expr { $top - 6.0 }] [expr { $pin_x + $::bus(reach) }] $top]
  }
  for { set row $r } { $row > 0 } { incr row -1 } {
    lassign [row_channel $row] bottom top
    lappend places [take_place $x [expr { ($bottom + $top) / 2.0 }] \
      [expr { $x - $reach }] $bottom [expr { $x + $::bus(reach) }] $top]
    set middle [expr { [lindex [list $::fp(row0) $::fp(row1)] [expr { $row - 1 }]] + $::fp(slice_h) / 2.0 }]
    lappend places [take_place $x $middle $west [expr { $middle - 50.0 }] $east [expr { $middle + 50.0 }]]
  }
  lappend places [take_place $x $::bus(south_hi) [expr { $x - $::bus(reach) }] $::bus(south_lo) [expr { $x + $::bus(reach) }] $::bus(south_hi)]
  set ::rep_w $saved_w
  set ::place_master ""
  if { $direction == "input" } {
    set places [lreverse $places]
  }
  return $places
}

# buses that share the slice of row r0
# The bus with the east span takes its eastmost bits down the column channel
# east of the column, which carries no other memory bus. With 480 of its 629
# bits there, the slice of row r0 carries its own column's other bus and 149
# bits, under half of M7, where two whole buses shared it before. Where one
# bus alone crosses a slice (column c2), its repeater inputs kept within the
# transition limit but for 11, and where two shared it, over 400 of each
# bus's were over (run 149).
set ::bus(channel_tracks) 480
set ::crossing_span {}
for { set column 0 } { $column < 3 } { incr column } {
  set crossing {}
  foreach { name slice_column row } $::fp(slices) {
    if { $slice_column == $column && $row > 0 } {
      lappend crossing [string range $name [string length u_slice] end]
    }
  }
  if { [llength $crossing] == 2 } {
    set crossing [lsort -integer $crossing]
    dict set ::crossing_span [lindex $crossing 0] west
    dict set ::crossing_span [lindex $crossing 1] east
  }
}

set skipped 0
set spliced 0
foreach { name column row } $::fp(slices) {
  set inst [$block findInst $name]
  set south {}
  set west {}
  foreach iterm [$inst getITerms] {
    set edge [pin_edge $iterm]
    if { $edge == "other" || ($edge == "south" && $row == 0) } {
      continue
    }
    if { ![repeatable $iterm] } {
      incr skipped
      continue
    }
    if { $edge == "west" && $column == 0 } {
      # the pin faces the hub: a chain into the hub alone, for an output
      if { [$iterm isOutputSignal] } {
        set box [$iterm getBBox]
        set places [hub_places $iterm [expr { [$box xMin] / double($dbu) - 1.08 }] \
          [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }] 1]
        if { $places != {} } {
          splice $iterm $places
          incr spliced
        }
      }
      continue
    }
    set box [$iterm getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
    if { $edge == "south" } {
      lappend south [list $x $iterm]
    } else {
      lappend west [list $y $iterm]
    }
  }
  # Stacked slices have the same pin pattern, which crowds up to 14 pins an
  # um at the east end of the south edge, so two buses over the slice of row
  # r0 wanted twice the M7 tracks there and global routing bent them around.
  # Each bus instead takes evenly spaced tracks over the column's width, its
  # order kept, and the two buses over row r0 interleave. The jog to the
  # track is made in the row channel below the slice.
  set south [lsort -real -index 0 $south]
  set track_x0 [expr { [lindex [list $::fp(col0) $::fp(col1) $::fp(col2)] $column] + 1.0 }]
  set phase 0.5
  set slice [string range $name [string length u_slice] end]
  # The bits that take the channel are data bits counted from the east end;
  # the valid, identifier and credit bits, whose paths in the slice are the
  # longest, and the addresses keep the straight crossing.
  set channel {}
  if { [dict exists $::crossing_span $slice] } {
    set phase 0.25
    if { [dict get $::crossing_span $slice] == "east" } {
      set phase 0.75
      set over {}
      foreach pair [lreverse $south] {
        set pin [[[lindex $pair 1] getMTerm] getName]
        if { [llength $channel] < $::bus(channel_tracks) && [regexp {^(ret_data|wr_data|wr_mask)\[} $pin] } {
          set channel [linsert $channel 0 $pair]
        } else {
          set over [linsert $over 0 $pair]
        }
      }
      set south $over
    }
  }
  set over_slice [llength $south]
  set south [concat $south $channel]
  set track_step [expr { $over_slice > 0 ? ($slice_w - 2.0) / $over_slice : 0.0 }]
  set channel_x0 [expr { $track_x0 + $slice_w + 0.5 }]
  set channel_step [expr { 9.0 / $::bus(channel_tracks) }]
  set index 0
  foreach pair $south {
    lassign $pair x iterm
    if { $index < $over_slice } {
      set track [expr { $track_x0 + ($index + $phase) * $track_step }]
    } else {
      set track [expr { $channel_x0 + ($index - $over_slice + 0.5) * $channel_step }]
    }
    incr index
    set direction [expr { [$iterm isOutputSignal] ? "output" : "input" }]
    if { $track > $channel_x0 - 0.5 } {
      splice $iterm [channel_places $row $column $track $direction $x]
    } else {
      splice $iterm [south_places $row $track $direction]
    }
    incr spliced
  }
  set west [lsort -real -index 0 $west]
  set count [llength $west]
  set phase [expr { $column == 1 ? 0.25 : 0.75 }]
  set track_y0 [expr { [lindex [list $::fp(row0) $::fp(row1) $::fp(row2)] $row] + 1.0 }]
  set track_step [expr { $count > 0 ? ($slice_h - 2.0) / $count : 0.0 }]
  set index 0
  foreach pair $west {
    lassign $pair y iterm
    set track [expr { $track_y0 + ($index + $phase) * $track_step }]
    incr index
    set direction [expr { [$iterm isOutputSignal] ? "output" : "input" }]
    splice $iterm [west_places $column $track $direction $iterm]
    incr spliced
  }
}
global_connect
utl::info FLW 53 "bus repeaters: $spliced slice pins, $::repeaters repeaters ($::hub_repeaters in the hub, for which $::hub_collapsed placement buffers were taken out), $skipped pins left without"
estimate_parasitics -placement
