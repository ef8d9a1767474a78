set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set script_dir [file dirname [info script]]
set reports $::env(ECO_REPORTS)

# libraries, both repair corners, with the second stepping's slice views
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$release.lib.gz
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  read_liberty -corner $corner $::env(SLICE_VIEWS)/amo_slice_$corner.lib
}

# base database with its parasitics from OpenRCX (see extract_open.tcl)
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
source $script_dir/rc.tcl
set_dont_use $::env(ECO_DONT_USE)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(LAYOUT_SPEF)
}

# the routed metal of a round is extracted by OpenRCX from a DEF of it
proc extract_open { label } {
  global reports script_dir
  write_def $reports/eco_$label.def
  exec env EXTRACT_DEF=$reports/eco_$label.def EXTRACT_SPEF=$reports/eco_$label.spef \
    {*}$::env(EXTRACT_CMD) $script_dir/extract_open.tcl > $reports/eco_${label}_extract.log 2>@1
  foreach corner {slow fast} {
    read_spef -corner $corner $reports/eco_$label.spef
  }
}
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

proc report_state { label } {
  foreach corner {slow fast} {
    puts [format "eco %s %s: setup wns %.1f tns %.1f, hold wns %.1f tns %.1f" $label $corner \
      [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
  }
  puts [format "eco %s: %d slew, %d capacitance, %d fanout violations" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}

proc cell_state { block } {
  set state {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { [regexp {^(TAPCELL|FILLER|DECAP)} $master] } {
      continue
    }
    dict set state [$inst getName] [list $master [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $state
}

# The bus chains are kept from repair, which would buffer them over the
# slices. Their repeaters are sized here instead, one step at a time while
# a chain pin stays over its limit; a resized repeater may then move in
# legalization.
set ::chain_sizes {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
proc size_bus_chains { label } {
  global block
  set resized 0
  for { set pass 0 } { $pass < 3 } { incr pass } {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set drivers {}
    foreach line [split $text "\n"] {
      if { ![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name] } {
        continue
      }
      set iterm [$block findITerm $pin_name]
      if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
        continue
      }
      foreach other [[$iterm getNet] getITerms] {
        set inst [$other getInst]
        if { [$other isOutputSignal] && [string match bus_*_r* [$inst getName]] } {
          dict set drivers [$inst getName] $inst
        }
      }
    }
    set step 0
    dict for { name inst } $drivers {
      set index [lsearch -exact $::chain_sizes [[$inst getMaster] getName]]
      if { $index < 0 || $index == [llength $::chain_sizes] - 1 } {
        continue
      }
      $inst setDoNotTouch 0
      replace_cell [get_cells $name] [lindex $::chain_sizes [expr { $index + 1 }]]
      $inst setDoNotTouch 1
      if { [$inst getPlacementStatus] eq "FIRM" } {
        $inst setPlacementStatus PLACED
      }
      incr step
    }
    incr resized $step
    if { $step == 0 } {
      break
    }
  }
  puts "eco $label: $resized bus repeater sizes stepped up"
}

# one round repairs slew and hold on the parasitics in hand
proc repair_round { label repair_hold } {
  global block reports script_dir
  set before [cell_state $block]

  remove_fillers
  source $script_dir/fastroute.tcl
  global_route -start_incremental
  size_bus_chains $label
  report_state "$label chains"
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
  report_state "$label transition"
  if { $repair_hold } {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
    report_state "$label hold"
    # the new hold buffers drive nets of their own
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
    report_state "$label repaired"
  }
  # The transition repair strings buffers along long nets, and its delay is
  # then repaired by sizing and buffering, with the margin by which this
  # session's slack has read above the sign-off's. No cell moves, no pin is
  # swapped and no buffer is taken out, so that the rewiring finds
  # every changed net by its cells.
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_cell_moves -skip_pin_swap \
    -skip_gate_cloning -skip_buffer_removal -skip_remap -skip_size_down
  report_state "$label setup"
  return [reroute_changes $label $before]
}

# New and resized cells are legalized around the others, which are locked
# for that step, and every net whose pins were added, resized or moved is
# routed again.
proc reroute_changes { label before } {
  global block reports
  dict for { name state } $before {
    set inst [$block findInst $name]
    if { $inst eq "NULL" || [lindex $state 0] ne [[$inst getMaster] getName] } {
      continue
    }
    if { [lindex $state 3] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for { name state } $before {
    set inst [$block findInst $name]
    if { $inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED" && [lindex $state 3] eq "PLACED" } {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose

  set rewired {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $before $name] } {
      lassign [dict get $before $name] master location orient
      if { $master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]
           && $orient eq [$inst getOrient] } {
        continue
      }
    } elseif { [regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] } {
        dict set rewired [$net getName] $net
      }
    }
  }
  dict for { name net } $rewired {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco $label: [dict size $rewired] nets rewired"

  global_route -end_incremental
  set drc_report $reports/eco_${label}_drc.rpt
  detailed_route -output_drc $drc_report -verbose 1
  if { [file exists $drc_report] && [file size $drc_report] > 0 } {
    utl::error FLW 962 "detailed routing of $label left violations, see $drc_report"
  }
  filler_placement $::env(ECO_FILL)
  check_placement
  return [dict keys $rewired]
}

report_state start
report_check_types -max_slew -violators
set start [cell_state $block]

# clock trees, their sinks and the slices are held
set clock_nets [sta::find_all_clk_nets]
set_dont_touch $clock_nets
set clock_cells [get_cells -quiet -of_objects [get_pins -quiet -of_objects $clock_nets]]
set_dont_touch $clock_cells
set_dont_touch [get_cells -filter "ref_name == amo_slice"]
set clock_names [lmap net $clock_nets {get_full_name $net}]
# dont_touch keeps a cell's master but not its place, and the resizer and
# the legalizer may move a placed cell; the clock cells and sinks are fixed
# for the whole ECO, so that no clock net is rewired, and get their status
# back at its end.
set clock_insts {}
foreach cell $clock_cells {
  set inst [$block findInst [get_full_name $cell]]
  if { $inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus FIRM
    lappend clock_insts $inst
  }
}
puts "eco: [llength $clock_nets] clock nets and [llength $clock_cells] cells on them held, [llength $clock_insts] of them fixed in place"

# The second round repairs on the extracted wires of the first, and repairs
# hold only where hold fails, because a padding round adds buffers whose own
# nets are then only estimated again.
set rewired [repair_round round1 1]
extract_open round1
report_state extracted
report_check_types -max_slew -violators
set hold_fails [expr { [worst_slack -corner slow -min] < 0 || [worst_slack -corner fast -min] < 0 }]
lappend rewired {*}[repair_round round2 $hold_fails]

# Wide wires on the crossings that sizing cannot mend. A chain segment whose
# repeater is already the largest buffer and whose far pin still misses is
# bound by its wire's resistance; double-width M6 and M7, where these wires
# run over the slices, halve it. Only pins up to ECO_WIDE_MAX_SLEW are
# chosen, since halving the wire's resistance takes off about a third of
# the wire's share of the transition, not more. The router may take a wide
# net round a detour when the tracks beside its path are taken, and a
# detour costs more than the width gains, so every wide net whose routed
# length grew by more than ECO_WIDE_GROWTH returns to the default rule and
# is routed again. No cell is added, resized or moved here.
proc widen_crossings {} {
  global block reports
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set largest [lindex $::chain_sizes end]
  set nets {}
  foreach line [split $text "\n"] {
    if { ![regexp {^(\S+)\s+\S+\s+(\S+)\s+\S+\s+\(VIOLATED\)} $line -> pin_name slew] } {
      continue
    }
    if { $slew > $::env(ECO_WIDE_MAX_SLEW) } {
      continue
    }
    set iterm [$block findITerm $pin_name]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      continue
    }
    set net [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } {
        set driver [$other getInst]
      }
    }
    if { $driver eq "" || ![string match bus_*_r* [$driver getName]]
         || [[$driver getMaster] getName] ne $largest || [$net getWire] eq "NULL" } {
      continue
    }
    dict set nets [$net getName] [list $net [[$net getWire] getLength]]
  }

  # A wide net that detours and goes back to the default rule is routed
  # again round the tracks that the other wide nets took, up to 40% longer
  # than its base wire (run 164). A probe in a session of its own widens
  # every candidate, and the nets that detour there stay narrow here.
  global script_dir
  write_db $reports/eco_probe_in.odb
  set fh [open $reports/eco_probe_nets.txt w]
  puts $fh [join [dict keys $nets] "\n"]
  close $fh
  exec env PROBE_DB=$reports/eco_probe_in.odb PROBE_NETS=$reports/eco_probe_nets.txt PROBE_OUT=$reports/eco_probe_out.txt \
    {*}$::env(ECO_PROBE_CMD) $script_dir/wide_probe.tcl > $reports/eco_probe.log 2>@1
  set detoured [split [string trim [read [open $reports/eco_probe_out.txt]]] "\n"]
  foreach name $detoured {
    dict unset nets $name
  }
  puts "eco wide probe: [llength $detoured] nets detoured when every candidate was wide, [dict size $nets] left"

  file delete -force $reports/eco_wide_drc.rpt $reports/eco_narrow_drc.rpt
  remove_fillers
  global_route -start_incremental
  if { [$block findNonDefaultRule eco_wide] eq "NULL" } {
    create_ndr -name eco_wide -width {M6:M7 *2}
  }
  dict for { name entry } $nets {
    assign_ndr -ndr eco_wide -net $name
    odb::dbWire_destroy [[lindex $entry 0] getWire]
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/eco_wide_drc.rpt -verbose 1

  set longer {}
  dict for { name entry } $nets {
    lassign $entry net length
    set wire [$net getWire]
    if { $wire eq "NULL" || [$wire getLength] > $::env(ECO_WIDE_GROWTH) * $length } {
      lappend longer $net
    }
  }
  puts "eco wide: [dict size $nets] nets given the double-width rule on M6 and M7, [llength $longer] of them back to the default rule after a detour"
  if { [llength $longer] > 0 } {
    global_route -start_incremental
    foreach net $longer {
      $net setNonDefaultRule NULL
      if { [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    detailed_route -output_drc $reports/eco_narrow_drc.rpt -verbose 1
  }
  foreach report [list $reports/eco_wide_drc.rpt $reports/eco_narrow_drc.rpt] {
    if { [file exists $report] && [file size $report] > 0 } {
      utl::error FLW 963 "detailed routing of the wide wires left violations, see $report"
    }
  }
  filler_placement $::env(ECO_FILL)
  check_placement
  return [dict keys $nets]
}

extract_open round2
report_state round2_extracted

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  utl::error FLW 965 "net [$net getName] has no driver"
}

proc iterm_center { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Corner repeaters. Over a slice only M6 runs across and M7 along, and where
# those tracks are taken the router sends a chain segment out to a channel
# and back, up to 2.6 times its pins' half perimeter; its far pin then misses
# however large its driver. A segment whose far pin misses, whose pins lie
# ECO_CORNER_MIN_SPAN um or more apart and whose wire runs more than
# ECO_CORNER_RATIO times that, out to one side and back, gets a repeater at
# each corner of its detour, 1 um inside the wire's far edge: the first
# drives the run along the channel, the second the way back to the far pin.
# Repair buffers that drive such a segment are treated as the chains' own.
proc corner_repeaters { label } {
  global block
  set dbu [$block getDbUnitsPerMicron]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set plans {}
  foreach line [split $text "\n"] {
    if { ![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name] } {
      continue
    }
    set load [$block findITerm $pin_name]
    if { $load eq "NULL" || [$load getNet] eq "NULL" } {
      continue
    }
    set net [$load getNet]
    if { [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] > 0 || [$net getWire] eq "NULL" } {
      continue
    }
    set driver ""
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } {
        set driver $other
      }
    }
    if { $driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    lassign [iterm_center $driver] xd yd
    lassign [iterm_center $load] xl yl
    set span [expr { abs($xd - $xl) + abs($yd - $yl) }]
    set wire [$net getWire]
    if { $span < $::env(ECO_CORNER_MIN_SPAN) * $dbu || [$wire getLength] < $::env(ECO_CORNER_RATIO) * $span } {
      continue
    }
    set box [$wire getBBox]
    set excess [list north [expr { [$box yMax] - max($yd, $yl) }] south [expr { min($yd, $yl) - [$box yMin] }] \
      east [expr { [$box xMax] - max($xd, $xl) }] west [expr { min($xd, $xl) - [$box xMin] }]]
    lassign [lsort -stride 2 -index 1 -real -decreasing $excess] side far
    if { $far < 10 * $dbu } {
      continue
    }
    switch $side {
      north { set c [expr { [$box yMax] - $dbu }]; set first [list $xd $c]; set second [list $xl $c] }
      south { set c [expr { [$box yMin] + $dbu }]; set first [list $xd $c]; set second [list $xl $c] }
      east { set c [expr { [$box xMax] - $dbu }]; set first [list $c $yd]; set second [list $c $yl] }
      west { set c [expr { [$box xMin] + $dbu }]; set first [list $c $yd]; set second [list $c $yl] }
    }
    dict set plans $pin_name [list $net $first $second]
  }

  global script_dir
  set before [cell_state $block]
  remove_fillers
  source $script_dir/fastroute.tcl
  global_route -start_incremental
  # insert_buffer makes the names unique, so each new buffer is found
  # as the driver of the pin that it was put before
  set inserted {}
  dict for { pin_name plan } $plans {
    lassign $plan net first second
    set name [$net getName]
    set load [$block findITerm $pin_name]
    set load_inst [$load getInst]
    set load_cell [get_cells [$load_inst getName]]
    $net setDoNotTouch 0
    $load_inst setDoNotTouch 0
    unset_dont_touch $load_cell
    insert_buffer -buffer_cell [lindex $::chain_sizes 1] -load_pins [get_pins $pin_name] \
      -location [lmap v $second {expr { double($v) / $dbu }}] -buffer_name ${name}_rc2 -net_name ${name}_c2
    set second_net [$load getNet]
    set second_inst [net_driver $second_net]
    insert_buffer -buffer_cell [lindex $::chain_sizes end] -load_pins [get_pins [$second_inst getName]/A] \
      -location [lmap v $first {expr { double($v) / $dbu }}] -buffer_name ${name}_rc1 -net_name ${name}_c1
    set first_net [[$second_inst findITerm A] getNet]
    set first_inst [net_driver $first_net]
    foreach object [list $net $first_net $second_net $first_inst $second_inst $load_inst] {
      $object setDoNotTouch 1
    }
    set_dont_touch $load_cell
    lappend inserted $first_inst $first $second_inst $second
  }
  puts "eco $label: [dict size $plans] detoured chain segments, [expr { [llength $inserted] / 2 }] corner repeaters"
  if { [llength $inserted] == 0 } {
    global_route -end_incremental
    return {}
  }
  set rewired [reroute_changes $label $before]
  set shift 0.0
  foreach { inst place } $inserted {
    lassign [$inst getLocation] x y
    set shift [expr { max($shift, (abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])) / double($dbu)) }]
  }
  puts [format "eco %s: corner repeaters legalized up to %.1f um from their corners" $label $shift]
  return $rewired
}

if { $::env(ECO_CORNER_RATIO) > 0 } {
  lappend rewired {*}[corner_repeaters corners]
  extract_open corners
  report_state corners
}
lappend rewired {*}[widen_crossings]
extract_open wide
report_state wide

# Split repeaters. A crossing that is still over ECO_SPLIT_SLEW after the
# wide wires runs mostly straight, but on a route that the ECO's rewiring
# made longer or that lies on crowded tracks. Such a segment, driven by a
# buffer, gets a repeater at its pins' midpoint; where that point lies over
# a slice, the repeater goes to the nearest point outside the slice, 1 um
# beyond its edge, and the segment is left alone if that is more than
# ECO_SPLIT_REACH um away.
proc split_repeaters { label } {
  global block script_dir
  set dbu [$block getDbUnitsPerMicron]
  set slices {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq "amo_slice" } {
      set box [$inst getBBox]
      lappend slices [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set plans {}
  foreach line [split $text "\n"] {
    if { ![regexp {^(\S+)\s+\S+\s+(\S+)\s+\S+\s+\(VIOLATED\)} $line -> pin_name slew] } {
      continue
    }
    if { $slew < $::env(ECO_SPLIT_SLEW) } {
      continue
    }
    set load [$block findITerm $pin_name]
    if { $load eq "NULL" || [$load getNet] eq "NULL" } {
      continue
    }
    set net [$load getNet]
    if { [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] > 0 || [$net getWire] eq "NULL" } {
      continue
    }
    set driver [net_driver $net]
    if { ![string match BUF* [[$driver getMaster] getName]] } {
      continue
    }
    lassign [iterm_center [$driver findITerm Y]] xd yd
    lassign [iterm_center $load] xl yl
    set x [expr { ($xd + $xl) / 2 }]
    set y [expr { ($yd + $yl) / 2 }]
    set reach 0
    foreach box $slices {
      lassign $box x0 y0 x1 y1
      if { $x > $x0 && $x < $x1 && $y > $y0 && $y < $y1 } {
        set moves [list [expr { $x - $x0 + $dbu }] [list [expr { $x0 - $dbu }] $y] \
                        [expr { $x1 - $x + $dbu }] [list [expr { $x1 + $dbu }] $y] \
                        [expr { $y - $y0 + $dbu }] [list $x [expr { $y0 - $dbu }]] \
                        [expr { $y1 - $y + $dbu }] [list $x [expr { $y1 + $dbu }]]]
        lassign [lsort -stride 2 -index 0 -integer $moves] reach place
        lassign $place x y
      }
    }
    if { $reach > $::env(ECO_SPLIT_REACH) * $dbu } {
      continue
    }
    dict set plans $pin_name [list $net [list $x $y]]
  }

  set before [cell_state $block]
  remove_fillers
  source $script_dir/fastroute.tcl
  global_route -start_incremental
  set inserted {}
  dict for { pin_name plan } $plans {
    lassign $plan net place
    set load [$block findITerm $pin_name]
    set load_inst [$load getInst]
    set load_cell [get_cells [$load_inst getName]]
    $net setDoNotTouch 0
    $load_inst setDoNotTouch 0
    unset_dont_touch $load_cell
    insert_buffer -buffer_cell [lindex $::chain_sizes end-1] -load_pins [get_pins $pin_name] \
      -location [lmap v $place {expr { double($v) / $dbu }}] -buffer_name [$net getName]_rs -net_name [$net getName]_s
    set new_net [$load getNet]
    set new_inst [net_driver $new_net]
    foreach object [list $net $new_net $new_inst $load_inst] {
      $object setDoNotTouch 1
    }
    set_dont_touch $load_cell
    lappend inserted $new_inst $place
  }
  puts "eco $label: [expr { [llength $inserted] / 2 }] split repeaters on segments over $::env(ECO_SPLIT_SLEW) ps"
  if { [llength $inserted] == 0 } {
    global_route -end_incremental
    return {}
  }
  set rewired [reroute_changes $label $before]
  set shift 0.0
  foreach { inst place } $inserted {
    lassign [$inst getLocation] x y
    set shift [expr { max($shift, (abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])) / double($dbu)) }]
  }
  puts [format "eco %s: split repeaters legalized up to %.1f um from their places" $label $shift]
  return $rewired
}

if { $::env(ECO_SPLIT_SLEW) > 0 } {
  lappend rewired {*}[split_repeaters split]
  extract_open split
  report_state split
}

# The router's own extraction gives short logic nets about 5% more
# capacitance than OpenRCX, so a path that meets on OpenRCX can miss on the
# parasitics that the flow's final report and the flat timing read. The
# last setup repair runs on the router's own extraction.
proc extract_own { label } {
  global platform reports
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $reports/eco_${label}_own.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $reports/eco_${label}_own.spef
  }
}
extract_own wide
report_state wide_own
set before [cell_state $block]
remove_fillers
source $script_dir/fastroute.tcl
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_cell_moves -skip_pin_swap \
  -skip_gate_cloning -skip_buffer_removal -skip_remap -skip_size_down
report_state "setup own"
lappend rewired {*}[reroute_changes setup $before]
extract_open setup
report_state setup

# Last repair of the ends that the repairs above leave under ECO_FINAL_MARGIN
# of setup slack at SS, on the OpenRCX parasitics of the step before.
#
# Sizing: the buffers on such an end's worst path, the bus chain repeaters
# among them, are stepped up, from the end back to the start, each to the size up to four steps larger that
# gives the end the most slack without lowering the design's worst slack.
# The flow's setup repair sizes one cell at a time and keeps a change only
# where that cell alone gains, so a chain of small buffers on a long wire,
# each of whose larger sizes loads the stage before it, stays as it is.
# No size is kept that makes the design's worst hold slack negative.
#
# Clock delays (ECO_CLOCK_DELAYS = 1; the base's routed repair only, since
# the second stepping keeps the clock tree as built): a register end still
# under the margin after the sizing gets its clock later by up to six BUFx2
# in front of its clock pin, one at a time, until its slack reaches the
# margin. It is done only where every path that the register launches keeps
# the margin after the delay, and so does the hold check at the pin that
# misses; hold at its scan and enable pins, whose paths are chain hops and
# enables, is repaired after the delays.
set ::buffer_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
proc path_slack { end } {
  return [get_property [lindex [find_timing_paths -path_delay max -to $end] 0] slack]
}
proc path_sizing { label margin } {
  global block
  set resized 0
  foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 200 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { [get_property $pin direction] ne "output" } {
        continue
      }
      set cell [get_cells -quiet -of_objects $pin]
      if { $cell eq "" } {
        continue
      }
      set inst [$block findInst [get_full_name $cell]]
      if { [$inst isDoNotTouch] && ![string match bus_*_r* [$inst getName]] } {
        continue
      }
      if { [regexp {^(BUFx[0-9a-z]+)_ASAP7_75t_([LR])$} [get_property $cell ref_name] -> size vt] } {
        lappend cells [list $cell $inst $size $vt]
      }
    }
    set start [path_slack $end]
    set slack $start
    foreach entry [lreverse $cells] {
      lassign $entry cell inst size vt
      set index [lsearch -exact $::buffer_sizes $size]
      set best $size
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      foreach next [lrange $::buffer_sizes [expr { $index + 1 }] [expr { $index + 4 }]] {
        set wns [worst_slack -max]
        set hold [worst_slack -min]
        replace_cell $cell ${next}_ASAP7_75t_$vt
        set trial [path_slack $end]
        if { $trial > $slack + 0.05 && [worst_slack -max] >= min($wns, $trial) - 0.01
             && [worst_slack -min] >= min($hold, 0.0) } {
          set slack $trial
          set best $next
        }
      }
      replace_cell $cell ${best}_ASAP7_75t_$vt
      $inst setDoNotTouch $held
      if { $best ne $size } {
        incr resized
        if { [$inst getPlacementStatus] eq "FIRM" } {
          $inst setPlacementStatus PLACED
        }
      }
    }
    if { $slack > $start } {
      puts [format "eco %s: %s from %.1f to %.1f ps by its path's buffers" $label [get_full_name $end] $start $slack]
    }
  }
  puts "eco $label: $resized buffers sized up"
  return $resized
}

set delay_nets {}
proc clock_delays { label margin } {
  global block delay_nets
  set plans {}
  foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 200 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set slack [get_property $path slack]
    set cell [get_cells -quiet -of_objects $pin]
    if { $cell eq "" || [get_property $cell ref_name] eq "amo_slice" } {
      puts [format "eco %s: %s left at %.1f ps, not a register" $label [get_full_name $pin] $slack]
      continue
    }
    set clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
    if { [llength $clock_pin] != 1 } {
      puts [format "eco %s: %s left at %.1f ps, not a register" $label [get_full_name $pin] $slack]
      continue
    }
    set need [expr { $margin - $slack }]
    set launch [tcl::mathfunc::min 1e9 {*}[lmap out [get_pins -of_objects $cell -filter "direction == output"] {
      get_property $out slack_max }]]
    set hold [get_property $pin slack_min]
    if { $launch - $need < $margin || $hold - $need < $margin } {
      puts [format "eco %s: %s left at %.1f ps, launch slack %.1f, hold slack %.1f" $label \
        [get_full_name $pin] $slack $launch $hold]
      continue
    }
    dict set plans [get_full_name $clock_pin] [list $need [get_full_name $pin]]
  }

  set dbu [$block getDbUnitsPerMicron]
  set count 0
  dict for { clock_name plan } $plans {
    lassign $plan need endpoint
    set start_arrival [get_property [get_pins $clock_name] arrival_max_rise]
    set load [$block findITerm $clock_name]
    set load_inst [$load getInst]
    set load_cell [get_cells [$load_inst getName]]
    $load_inst setDoNotTouch 0
    unset_dont_touch $load_cell
    lassign [iterm_center $load] x y
    for { set step 1 } { $step <= 6 } { incr step } {
      set net [$load getNet]
      $net setDoNotTouch 0
      unset_dont_touch [get_nets [$net getName]]
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $clock_name] \
        -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
        -buffer_name [$net getName]_cd -net_name [$net getName]_d
      set new_net [$load getNet]
      set new_inst [net_driver $new_net]
      foreach object [list $net $new_net $new_inst] {
        $object setDoNotTouch 1
      }
      lappend delay_nets [$net getName] [$new_net getName]
      incr count
      set added [expr { [get_property [get_pins $clock_name] arrival_max_rise] - $start_arrival }]
      if { $added >= $need } {
        break
      }
    }
    $load_inst setDoNotTouch 1
    set_dont_touch $load_cell
    puts [format "eco %s: %s later by %.1f ps in %d cells for %s" $label $clock_name $added \
      [expr { min($step, 6) }] $endpoint]
  }
  puts "eco $label: $count clock delay cells on [dict size $plans] registers"
  if { $count > 0 } {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  }
  return $count
}

# Two rounds, the second on the extraction of the first's routes, since the
# legalized and routed changes read a few ps off their estimate.
for { set round 1 } { $round <= 2 } { incr round } {
  if { $round == 2 && [worst_slack -corner slow -max] >= $::env(ECO_FINAL_MARGIN) } {
    break
  }
  set before [cell_state $block]
  remove_fillers
  source $script_dir/fastroute.tcl
  global_route -start_incremental
  for { set pass 1 } { $pass <= 2 } { incr pass } {
    if { [path_sizing "final$round sizing $pass" $::env(ECO_FINAL_MARGIN)] == 0 } {
      break
    }
  }
  if { $::env(ECO_CLOCK_DELAYS) } {
    clock_delays "final$round delays" $::env(ECO_FINAL_MARGIN)
  }
  report_state "final$round estimate"
  lappend rewired {*}[reroute_changes final$round $before]
  extract_open final$round
  report_state final$round
}

check_antennas -report_file $reports/eco_antennas.log
global_connect

# changes against the base
set counts {added 0 resized 0 moved 0 removed 0}
set changes [open $reports/eco_changes.tsv w]
puts $changes [join {cell change base_master master} \t]
dict for { name state } [cell_state $block] {
  set master [lindex $state 0]
  if { [dict exists $start $name] } {
    lassign [dict get $start $name] base_master location orient
    set kinds {}
    if { $base_master ne $master } {
      lappend kinds resized
    }
    if { $location ne [lindex $state 1] || $orient ne [lindex $state 2] } {
      lappend kinds moved
    }
  } else {
    set base_master ""
    set kinds added
  }
  foreach kind $kinds {
    dict incr counts $kind
    puts $changes [join [list $name $kind $base_master $master] \t]
  }
}
dict for { name state } $start {
  if { [$block findInst $name] eq "NULL" } {
    dict incr counts removed
    puts $changes [join [list $name removed [lindex $state 0] ""] \t]
  }
}
close $changes

foreach inst $clock_insts {
  $inst setPlacementStatus PLACED
}
set rewired [lsort -unique $rewired]
set clock_rewired [llength [lmap name $rewired {if { $name in $clock_names && $name ni $delay_nets } { set name } else { continue }}]]
set clock_changed {}
foreach cell $clock_cells {
  set name [get_full_name $cell]
  set inst [$block findInst $name]
  if { ![dict exists $start $name] } {
    continue
  }
  lassign [dict get $start $name] master location orient
  if { $inst eq "NULL" || $master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]
       || $orient ne [$inst getOrient] } {
    lappend clock_changed $name
  }
}
set moved_share [expr { 100.0 * [dict get $counts moved] / [dict size $start] }]
puts [format "eco cells: %d added, %d resized, %d moved (%.2f%% of %d), %d removed; %d nets rewired, %d of them clock nets" \
  [dict get $counts added] [dict get $counts resized] [dict get $counts moved] $moved_share [dict size $start] \
  [dict get $counts removed] [llength $rewired] $clock_rewired]
if { [llength $clock_changed] > 0 || $clock_rewired > 0 } {
  utl::error FLW 964 "the clock tree changed: [llength $clock_changed] clock cells ([lrange $clock_changed 0 4]) and $clock_rewired clock nets"
}
if { $moved_share > $::env(ECO_MOVED_LIMIT) } {
  utl::error FLW 961 [format "%.2f%% of the base cells moved, over the %s%% budget" $moved_share $::env(ECO_MOVED_LIMIT)]
}

write_db $::env(ECO_DB)
write_sdc $::env(ECO_DB_SDC)
