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
puts "eco: [llength $clock_nets] clock nets and [llength $clock_cells] cells on them held"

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

  file delete -force $reports/eco_wide_drc.rpt $reports/eco_narrow_drc.rpt
  remove_fillers
  global_route -start_incremental
  create_ndr -name eco_wide -width {M6:M7 *2}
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
lappend rewired {*}[widen_crossings]
extract_open wide
report_state wide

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

set rewired [lsort -unique $rewired]
set clock_rewired [llength [lmap name $rewired {if { $name in $clock_names } { set name } else { continue }}]]
set moved_share [expr { 100.0 * [dict get $counts moved] / [dict size $start] }]
puts [format "eco cells: %d added, %d resized, %d moved (%.2f%% of %d), %d removed; %d nets rewired, %d of them clock nets" \
  [dict get $counts added] [dict get $counts resized] [dict get $counts moved] $moved_share [dict size $start] \
  [dict get $counts removed] [llength $rewired] $clock_rewired]
if { $moved_share > $::env(ECO_MOVED_LIMIT) } {
  utl::error FLW 961 [format "%.2f%% of the base cells moved, over the %s%% budget" $moved_share $::env(ECO_MOVED_LIMIT)]
}

write_db $::env(ECO_DB)
write_sdc $::env(ECO_DB_SDC)
