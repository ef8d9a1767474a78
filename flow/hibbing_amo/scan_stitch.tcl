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

# input pin of the buffer that drives a net, if any
proc buffer_input { net } {
  if { $net == "NULL" } {
    return "NULL"
  }
  set source [driver $net]
  if { $source == "NULL" || ![regexp {^BUF} [[[$source getInst] getMaster] getName]] } {
    return "NULL"
  }
  foreach iterm [[$source getInst] getITerms] {
    if { [$iterm isInputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# net before the buffers that drive a net, and the first buffer's input pin
proc behind_buffers { net } {
  set first "NULL"
  while { [set input [buffer_input $net]] != "NULL" } {
    set first $input
    set net [$input getNet]
  }
  return [list $net $first]
}

# Where a chain hands over to an output port that the rtl ties low: the input
# of the first port or repair buffer, else the port itself, and the tied net.
proc tied_exit { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  lassign [behind_buffers [$bterm getNet]] tied first
  if { $first != "NULL" } {
    return [list $first "NULL" $tied]
  }
  return [list "NULL" $bterm $tied]
}

# Tie cells whose outputs no longer reach a port or a pin go, with their nets.
proc remove_ties { nets } {
  foreach net [lsort -unique $nets] {
    if { $net == "NULL" || [llength [$net getBTerms]] > 0 } {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if { ![string match TIE* [[[$iterm getInst] getMaster] getName]] } {
        incr loads
      }
    }
    if { $loads > 0 } {
      continue
    }
    foreach iterm [$net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
  }
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set tied_nets {}

# chains 0 to 7
# Each slice's four chains stand between scan_in[k] and scan_out[k] as the
# rtl wires them, and the layout leaves them alone. Placement may already have
# buffered the port nets.
for { set chain 0 } { $chain < 8 } { incr chain } {
  set slice [$block findInst u_slice$chain]
  set entry_net [lindex [behind_buffers [[$slice findITerm "scan_in\[0\]"] getNet]] 0]
  if { $entry_net == "NULL" || "scan_in\[$chain\]" ni [lmap bterm [$entry_net getBTerms] { $bterm getName }] } {
    utl::error FLW 32 "u_slice$chain/scan_in\[0\] is not on scan_in\[$chain\]"
  }
}

# chains 9 to 16
# The hub flops are cut into eight bands from north to south, and each band
# goes to a slice of the row beside it. Chain 9 + k starts above the hub,
# takes its band from the north end, and ends with slice k's two reset stages,
# the last of which stands beside the slice. Its scan_out pin sits beside
# scan_out[k] above the slice's column, so the last hop follows the slice's
# own scan wires up the column channel.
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
  set k [lindex $slice_order $band]
  set chain [expr { 9 + $k }]
  set first [expr { $band * $total / 8 }]
  set last [expr { ($band + 1) * $total / 8 - 1 }]
  set flops [nearest_order [lrange $core_units $first $last] {*}[port_location "scan_in\[$chain\]"]]
  if { [dict exists $reset_units $k] } {
    lappend flops {*}[dict get $reset_units $k]
  }
  lassign [tied_exit "scan_out\[$chain\]"] exit_iterm exit_bterm tied
  lappend tied_nets $tied
  stitch $chain $flops [port_net "scan_in\[$chain\]"] $exit_iterm $exit_bterm $report
}

# chain 8, on reg_clk
lassign [tied_exit "scan_out\[8\]"] exit_iterm exit_bterm tied
lappend tied_nets $tied
stitch 8 [nearest_order [units $reg_flops] {*}[port_location "scan_in\[8\]"]] [port_net "scan_in\[8\]"] \
  $exit_iterm $exit_bterm $report

remove_ties $tied_nets
close $report
