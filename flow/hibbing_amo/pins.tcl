source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc track_pattern { layer_name } {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if { [[[ord::get_db_tech] findLayer $layer_name] getDirection] == "VERTICAL" } {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  return [list [expr { double($origin) / $dbu }] [expr { double($step) / $dbu }]]
}

# Puts each port of the list on the given edge, from start to end in list
# order, alternating between the layers. Pins stay on tracks and at least two
# tracks apart on their own layer.
proc place_edge { ports edge layers start end } {
  set count [llength $ports]
  set step [expr { ($end - $start) / $count }]
  foreach layer $layers {
    set last($layer) -1e9
  }
  set index 0
  foreach port $ports {
    set layer [lindex $layers [expr { $index % [llength $layers] }]]
    lassign [track_pattern $layer] origin pitch
    set wanted [expr { $start + ($index + 0.5) * $step }]
    set track [expr { round(($wanted - $origin) / $pitch) }]
    set least [expr { round(($last($layer) - $origin) / $pitch) + 2 }]
    if { $track < $least } {
      set track $least
    }
    set position [expr { $origin + $track * $pitch }]
    set last($layer) $position
    set width [expr { [[[ord::get_db_tech] findLayer $layer] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
    switch $edge {
      south { set location [list $position 0.2] ; set size [list $width 0.4] }
      north { set location [list $position [expr { $::fp(die_h) - 0.2 }]] ; set size [list $width 0.4] }
      west { set location [list 0.2 $position] ; set size [list 0.4 $width] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
}

proc ports_like { pattern } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [string match $pattern [$bterm getName]] } {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# memory ports
# Queue order runs from mem0 at the west end to mem7 at the east end, and each
# column's ports share the stretch of the edge below that column. Inside a
# port the pins follow the slice's own south pins from west to east, so the
# bus shifts sideways in the margin without crossing itself.
set slice_master [[ord::get_db] findMaster amo_slice]
set column_edges [list $::fp(col0) \
  [expr { $::fp(col1) - $::fp(channel) / 2.0 }] \
  [expr { $::fp(col2) - $::fp(channel) / 2.0 }] \
  [expr { $::fp(die_w) - 2.0 }]]
for { set column 0 } { $column < 3 } { incr column } {
  set column_slices {}
  foreach { name slice_column row } $::fp(slices) {
    if { $slice_column == $column } {
      lappend column_slices [string range $name [string length u_slice] end]
    }
  }
  set column_ports {}
  foreach k [lsort -integer $column_slices] {
    set keyed {}
    foreach port [ports_like "mem${k}_*"] {
      set mterm [$slice_master findMTerm [string range $port [string length "mem${k}_"] end]]
      if { $mterm == "NULL" } {
        utl::error FLW 5 "$port has no pin on amo_slice"
      }
      lappend keyed [list [[$mterm getBBox] xMin] $port]
    }
    foreach pair [lsort -integer -index 0 $keyed] {
      lappend column_ports [lindex $pair 1]
    }
  }
  place_edge $column_ports south {M5 M7} [lindex $column_edges $column] [lindex $column_edges [expr { $column + 1 }]]
}

# fabric ports, beside rows r0 and r1
set fabric_margin 2.0
place_edge [ports_like "fab0_*"] west {M4 M6} \
  [expr { $::fp(row0) + $fabric_margin }] [expr { $::fp(row0) + $::fp(slice_h) - $fabric_margin }]
place_edge [ports_like "fab1_*"] west {M4 M6} \
  [expr { $::fp(row1) + $fabric_margin }] [expr { $::fp(row1) + $::fp(slice_h) - $fabric_margin }]

# core clock and reset, in the channel between rows r0 and r1
set channel_middle [expr { ($::fp(row0) + $::fp(slice_h) + $::fp(row1)) / 2.0 }]
place_edge {core_rst_n core_clk} west {M6} [expr { $channel_middle - 1.0 }] [expr { $channel_middle + 1.0 }]

# test pins above the hub, register port and its clock beside the register block
# The chains of slice k and the hub chain that ends beside it have their pins
# above the east side of the slice's column, because the paths between the
# pins and the slice have only the port budget.
set test_ports {scan_en test_mode scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]
  scan_in[15] scan_in[16] scan_out[8]}
place_edge $test_ports north {M5} 2.0 [expr { $::fp(hub_w) - 2.0 }]
set csr_inputs [concat {csr_req csr_write} [ports_like "csr_addr*"] [ports_like "csr_wdata*"]]
set csr_outputs [concat {csr_ack csr_error} [ports_like "csr_rdata*"]]
set north_ports [concat $csr_inputs {reg_rst_n reg_clk} $csr_outputs]
set c0_east [expr { $::fp(col1) - $::fp(channel) / 2.0 }]
place_edge $north_ports north {M5} [expr { $::fp(hub_w) + 10.0 }] [expr { $c0_east - 10.0 }]
proc column_scan_ports { slices } {
  set ports {}
  foreach k $slices {
    lappend ports "scan_in\[$k\]" "scan_out\[$k\]" "scan_out\[[expr { 9 + $k }]\]"
  }
  return $ports
}
place_edge [column_scan_ports {0 1 2}] north {M5} [expr { $c0_east - 8.0 }] [expr { $c0_east + 8.0 }]
place_edge [column_scan_ports {3 4 5 6 7}] north {M5} [expr { $::fp(notch_x) - 18.0 }] [expr { $::fp(notch_x) - 2.0 }]

# every port placed, and fixed so that the flow's own pin placer keeps them
set missing {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] != "POWER" && [$bterm getSigType] != "GROUND" && [$bterm getFirstPinPlacementStatus] == "NONE" } {
    lappend missing [$bterm getName]
  }
}
if { [llength $missing] > 0 } {
  utl::error FLW 6 "ports without a place: [lrange $missing 0 9]"
}
