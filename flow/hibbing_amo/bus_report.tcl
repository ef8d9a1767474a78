read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# nets of the bus repeater chains
set nets {}
foreach inst [$block getInsts] {
  if { ![string match bus_*_r* [$inst getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] == "SIGNAL" } {
      dict set nets [$net getName] $net
    }
  }
}
if { [dict size $nets] == 0 } {
  utl::error FLW 60 "no bus repeater found in $::env(LAYOUT_DB)"
}

# pin box of each net
proc pin_box { net } {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
    lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
    lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# global route length against the pins' half perimeter
set lengths_file $::env(BUS_REPORT).lengths
report_wire_length -net [dict keys $nets] -global_route -file $lengths_file
set routed {}
set in [open $lengths_file]
while { [gets $in line] >= 0 } {
  set fields [regexp -all -inline {\S+} $line]
  if { [lindex $fields 0] ne "grt:" } {
    continue
  }
  if { [llength $fields] != 4 || ![string is double [lindex $fields 2]] } {
    utl::error FLW 62 "unread line in $lengths_file: $line"
  }
  dict set routed [lindex $fields 1] [lindex $fields 2]
}
close $in

set out [open $::env(BUS_REPORT) w]
puts $out [join {net hpwl_um routed_um ratio} \t]
set long 0
set detoured 0
set missing 0
set worst_ratio 0.0
dict for { name net } $nets {
  lassign [pin_box $net] x0 y0 x1 y1
  set hpwl [expr { double($x1 - $x0 + $y1 - $y0) / $dbu }]
  if { ![dict exists $routed $name] } {
    incr missing
    continue
  }
  set length [dict get $routed $name]
  set ratio [expr { $hpwl > 0 ? $length / $hpwl : 1.0 }]
  puts $out [format "%s\t%.1f\t%.1f\t%.3f" $name $hpwl $length $ratio]
  if { $hpwl > 100.0 } {
    incr long
    set worst_ratio [expr { max($worst_ratio, $ratio) }]
    if { $ratio > 1.1 } {
      incr detoured
    }
  }
}
close $out
if { $missing > 0 } {
  utl::error FLW 61 "$missing bus nets have no global route length"
}
puts [format "bus segments: %d nets, %d over 100 um, %d of them (%.1f%%) routed over 1.1 times their length, worst %.2f" \
  [dict size $nets] $long $detoured [expr { $long ? 100.0 * $detoured / $long : 0.0 }] $worst_ratio]
