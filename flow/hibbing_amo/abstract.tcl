read_db $::env(LAYOUT_DB)
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)

# notch
# The abstract blocks every layer over the die's bounding box, which would
# take the notch from the block placed there. Each such rectangle is replaced
# by the slabs of the die outline, so the notch stays free on every layer.
# The kit's technology LEF has no OVERLAP layer to carry the outline itself.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set points [[$block getDieAreaPolygon] getPoints]
set ys [lsort -unique -integer [lmap point $points { lindex $point 1 }]]
set edges {}
foreach point $points next [concat [lrange $points 1 end] [lrange $points 0 0]] {
  lassign $point x0 y0
  lassign $next x1 y1
  if { $x0 == $x1 } {
    lappend edges [list $x0 [expr { min($y0, $y1) }] [expr { max($y0, $y1) }]]
  }
}
set slabs {}
foreach low [lrange $ys 0 end-1] high [lrange $ys 1 end] {
  set middle [expr { ($low + $high) / 2.0 }]
  set crossings [lsort -integer [lmap edge $edges {
    lassign $edge x bottom top
    expr { $bottom < $middle && $middle < $top ? $x : [continue] }
  }]]
  foreach {left right} $crossings {
    lappend slabs [format "RECT  %g %g %g %g ;" [expr { $left / double($dbu) }] [expr { $low / double($dbu) }] \
      [expr { $right / double($dbu) }] [expr { $high / double($dbu) }]]
  }
}
set box [$block getDieArea]
set whole [format "RECT  %g %g %g %g ;" [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] \
  [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]]
set file [open $::env(VIEW_LEF)]
set text [read $file]
close $file
set lines {}
set replaced 0
foreach line [split $text \n] {
  if { [string trim $line] eq $whole } {
    set indent [string range $line 0 [expr { [string first RECT $line] - 1 }]]
    foreach slab $slabs {
      lappend lines $indent$slab
    }
    incr replaced
  } else {
    lappend lines $line
  }
}
set file [open $::env(VIEW_LEF) w]
puts -nonewline $file [join $lines \n]
close $file
puts "abstract: [llength $slabs] outline slabs in place of $replaced bounding-box obstructions"
