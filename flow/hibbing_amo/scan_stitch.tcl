source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc port_net { name } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc output_net { inst } {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getId]"]
    $iterm connect $net
  }
  return $net
}

proc driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# Follows a flop's clock back through clock gates to the clock port.
proc clock_port { inst } {
  set net [[$inst findITerm CLK] getNet]
  while { $net != "NULL" } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set source [driver $net]
    if { $source == "NULL" } {
      return ""
    }
    set net [[[$source getInst] findITerm CLK] getNet]
  }
  return ""
}

# flop that takes this flop's output and nothing else, through at most one
# inverter or buffer; scan inputs still on their data nets do not count
proc only_follower { inst } {
  set loads {}
  foreach iterm [[output_net $inst] getITerms] {
    if { ![$iterm isOutputSignal] && [[$iterm getMTerm] getName] != "SI" } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] != 1 } {
    return "NULL"
  }
  set load [lindex $loads 0]
  set next [$load getInst]
  if { [string match SDFH* [[$next getMaster] getName]] && [[$load getMTerm] getName] == "D" } {
    return $next
  }
  if { [regexp {^(INV|BUF)} [[$next getMaster] getName]] } {
    foreach iterm [$next getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
        set far [$iterm getNet]
        set far_loads {}
        foreach far_iterm [$far getITerms] {
          if { ![$far_iterm isOutputSignal] && [[$far_iterm getMTerm] getName] != "SI" } {
            lappend far_loads $far_iterm
          }
        }
        if { [llength $far_loads] != 1 } {
          continue
        }
        set far_load [lindex $far_loads 0]
        if { [string match SDFH* [[[$far_load getInst] getMaster] getName]] && [[$far_load getMTerm] getName] == "D" } {
          return [$far_load getInst]
        }
      }
    }
  }
  return "NULL"
}

# flops by clock
set core_flops {}
set reg_flops {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  switch [clock_port $inst] {
    core_clk { lappend core_flops $inst }
    reg_clk { lappend reg_flops $inst }
    default { utl::error FLW 30 "[$inst getName] has no clock from a port" }
  }
}

# Synchronizer stages and other flops whose output feeds one flop alone stay
# next to that flop in the chain, so that no chain taps a synchronizer's first
# stage. Each run of them is one unit, placed where its first flop is.
proc units { flops } {
  set follower {}
  set led {}
  foreach inst $flops {
    set next [only_follower $inst]
    if { $next != "NULL" && [lsearch -exact $flops $next] >= 0 } {
      dict set follower $inst $next
      dict set led $next 1
    }
  }
  set result {}
  foreach inst $flops {
    if { [dict exists $led $inst] } {
      continue
    }
    set unit [list $inst]
    while { [dict exists $follower [lindex $unit end]] } {
      lappend unit [dict get $follower [lindex $unit end]]
    }
    set box [$inst getBBox]
    lappend result [list $unit [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
  return $result
}

# Orders units by always taking the nearest one left, starting from a point,
# so that no scan hop crosses the die.
proc nearest_order { units x y } {
  set ordered {}
  while { [llength $units] > 0 } {
    set best 0
    set best_distance inf
    set index 0
    foreach unit $units {
      set distance [expr { abs([lindex $unit 1] - $x) + abs([lindex $unit 2] - $y) }]
      if { $distance < $best_distance } {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $units $best] flops x y
    lappend ordered {*}$flops
    set units [lreplace $units $best $best]
  }
  return $ordered
}

proc port_location { name } {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Joins the flops in order from the entry net, and hands the last output to
# the pin that the entry net fed before.
proc stitch { chain flops entry_net exit_iterm exit_bterm report } {
  set previous $entry_net
  foreach inst $flops {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [output_net $inst]
    puts $report "$chain [$inst getName]"
  }
  if { $exit_iterm != "NULL" } {
    $exit_iterm disconnect
    $exit_iterm connect $previous
  } else {
    $exit_bterm disconnect
    $exit_bterm connect $previous
  }
  utl::info FLW 31 "chain $chain: [llength $flops] top flops"
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]

# chains 0 to 7
# The hub flops are cut into eight bands from north to south, and each band
# goes to a slice of the row beside it, so that a chain ends close to its row.
# The reset stages beside each slice close that slice's chain, so that the
# last hub flop of a chain sits next to the slice's scan_in[0].
set core_units {}
set reset_units {}
foreach unit [units $core_flops] {
  if { [regexp {^slice_reset_stage\\?\[(\d)} [[lindex $unit 0 0] getName] -> k] } {
    dict lappend reset_units $k {*}[lindex $unit 0]
  } else {
    lappend core_units $unit
  }
}
set core_units [lsort -integer -decreasing -index 2 $core_units]
set slice_order {}
foreach row { 2 1 0 } {
  foreach { name column slice_row } $::fp(slices) {
    if { $slice_row == $row } {
      lappend slice_order [string range $name [string length u_slice] end]
    }
  }
}
set total [llength $core_units]
for { set band 0 } { $band < 8 } { incr band } {
  set chain [lindex $slice_order $band]
  set first [expr { $band * $total / 8 }]
  set last [expr { ($band + 1) * $total / 8 - 1 }]
  set flops [nearest_order [lrange $core_units $first $last] {*}[port_location "scan_in\[$chain\]"]]
  if { [dict exists $reset_units $chain] } {
    lappend flops {*}[dict get $reset_units $chain]
  }
  set slice_pin [[$block findInst u_slice$chain] findITerm "scan_in\[0\]"]
  set entry_net [$slice_pin getNet]
  if { $entry_net == "NULL" } {
    utl::error FLW 32 "u_slice$chain/scan_in\[0\] is not connected"
  }
  stitch $chain $flops $entry_net $slice_pin "NULL" $report
}

# chain 8, on reg_clk, to the port that the rtl ties low
set exit_bterm [$block findBTerm "scan_out\[8\]"]
set tied [$exit_bterm getNet]
set exit_iterm "NULL"
set tie_source [driver $tied]
if { $tie_source != "NULL" && [regexp {^BUF} [[[$tie_source getInst] getMaster] getName]] } {
  foreach iterm [[$tie_source getInst] getITerms] {
    if { [$iterm isInputSignal] } {
      set exit_iterm $iterm
    }
  }
  set tied [$exit_iterm getNet]
}
stitch 8 [nearest_order [units $reg_flops] {*}[port_location "scan_in\[8\]"]] [port_net "scan_in\[8\]"] \
  $exit_iterm $exit_bterm $report
if { $tied != "NULL" && [llength [$tied getBTerms]] == 0 } {
  foreach iterm [$tied getITerms] {
    if { [string match TIE* [[[$iterm getInst] getMaster] getName]] } {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  if { [llength [$tied getITerms]] == 0 } {
    odb::dbNet_destroy $tied
  }
}
close $report
