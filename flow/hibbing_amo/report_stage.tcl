set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set corners {slow typical fast}
define_corners {*}$corners
foreach {corner tag} {slow SS typical TT fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$release.lib.gz
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  read_liberty -corner $corner $::env(SLICE_VIEWS)/amo_slice_$corner.lib
}
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
source [file dirname [info script]]/rc.tcl

# parasitics of the stage
set stage $::env(LAYOUT_STAGE)
if { [info exists ::env(LAYOUT_SPEF)] && $::env(LAYOUT_SPEF) ne "" } {
  foreach corner $corners {
    read_spef -corner $corner $::env(LAYOUT_SPEF)
  }
} else {
  set estimate [expr { $stage eq "grt" ? "-global_routing" : "-placement" }]
  if { [info exists ::env(LAYOUT_ESTIMATE)] } {
    estimate_parasitics $estimate -spef_file $::env(LAYOUT_ESTIMATE).spef
    write_verilog $::env(LAYOUT_ESTIMATE).v
  } else {
    estimate_parasitics $estimate
  }
}

set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
set mode $::env(LAYOUT_MODE)

# worst paths
report_checks -corner slow -path_delay max -group_path_count 20 -format end
report_checks -corner slow -path_delay max -fields {fanout cap slew} -digits 1
report_checks -corner fast -path_delay min -group_path_count 10 -format end
report_checks -corner slow -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts [format "transition: %d pins over the limit, %d capacitance, %d fanout violations" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
report_clock_skew -corner slow
report_clock_skew -corner fast

proc rise_latency { pin corner } {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if { [regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
    return [expr { ($early + $late) / 2.0 }]
  }
  return ""
}

# core_clk at the hub's registers and at the slices' clock pins
# The arrivals go to a table for the skew across the hierarchy, which adds
# each slice's own register latency to the arrival at its pin.
set slice_pins [get_pins -of_objects [get_cells -filter "ref_name == amo_slice"] -filter "name == core_clk"]
set sinks [::clock_arrival::sinks core_clk]
set arrivals {}
foreach corner $corners {
  if { ![dict exists $sinks $corner] } {
    puts "clock $corner: no register latency found"
    continue
  }
  set times [dict values [dict get $sinks $corner]]
  dict for { pin latency } [dict get $sinks $corner] {
    lappend arrivals [join [list $corner register [get_full_name $pin] [format %.3f $latency]] \t]
  }
  set slice_times {}
  foreach pin $slice_pins {
    set latency [rise_latency $pin $corner]
    if { $latency eq "" } {
      continue
    }
    lappend slice_times $latency
    lappend arrivals [join [list $corner slice [get_full_name $pin] [format %.3f $latency]] \t]
  }
  set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
  set slice_text "no slice clock pin timed"
  if { [llength $slice_times] } {
    set slice_text [format "slice pins %.1f to %.1f" [tcl::mathfunc::min {*}$slice_times] [tcl::mathfunc::max {*}$slice_times]]
  }
  puts [format "clock %s: %d registers, latency mean %.1f, min %.1f, max %.1f, spread %.1f, %s" \
    $corner [llength $times] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    [expr { [tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times] }] $slice_text]
}
if { $mode eq "func" && [info exists ::env(LAYOUT_ARRIVALS)] } {
  set out [open $::env(LAYOUT_ARRIVALS) w]
  puts $out [join {corner kind pin latency_ps} \t]
  puts $out [join $arrivals \n]
  close $out
}

# clock pin slew, at typical for the limit and at every corner
set clock_slew 0.0
set typical_slew 0.0
foreach pin [concat [get_pins -hier -filter "is_register_clock == 1"] $slice_pins] {
  set clock_slew [expr { max($clock_slew, [get_property $pin slew_max]) }]
  with_output_to_variable text { report_slews -scenes typical $pin }
  set values [lrange [split [string trim $text] " "] end-4 end]
  foreach value [regexp -all -inline {[0-9]+\.[0-9]+} $values] {
    set typical_slew [expr { max($typical_slew, $value) }]
  }
}
puts [format "clock pin slew: %.1f at typical, %.1f at the worst corner" $typical_slew $clock_slew]

# clock-path transitions: every pin and port that the timer places on a
# clock network, at each corner, written to a table beside the report
# (LAYOUT_CLOCK_PATH); scripts/clock_path_limits.py holds the table to the
# SDC's clock-path limit
set network {}
foreach pin [get_pins -hier *] {
  if { [llength [get_property $pin clocks]] } {
    lappend network [list $pin [get_full_name $pin] [get_property [get_property $pin instance] ref_name]]
  }
}
foreach port [get_ports *] {
  if { [llength [get_property $port clocks]] } {
    lappend network [list $port [get_full_name $port] port]
  }
}
set clock_rows {}
foreach corner $corners {
  set worst {0.0 none none}
  foreach entry $network {
    lassign $entry object name master
    with_output_to_variable text { report_slews -scenes $corner $object }
    set values [regexp -all -inline {[0-9]+\.[0-9]+} [lrange [split [string trim $text] " "] 1 end]]
    if { ![llength $values] } {
      error "clock-path: no slew read at $corner for $name"
    }
    set slew [tcl::mathfunc::max {*}$values]
    lappend clock_rows [join [list $corner $name $master [format %.2f $slew]] \t]
    if { $slew > [lindex $worst 0] } {
      set worst [list $slew $name $master]
    }
  }
  puts [format "clock-path %s %s: %d pins, worst %.2f ps at %s (%s)" $mode $corner [llength $network] {*}$worst]
}
if { [info exists ::env(LAYOUT_CLOCK_PATH)] } {
  set out [open $::env(LAYOUT_CLOCK_PATH) w]
  puts $out [join {corner pin master slew_ps} \t]
  puts $out [join $clock_rows \n]
  close $out
}

# scan_en tree
set scan_loads [llength [get_pins -of_objects [get_nets -of_objects [get_ports scan_en]] -filter "direction == input"]]
puts "clock scan_en: port drives $scan_loads pins directly"

# size
set cells 0
set physical 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    continue
  }
  if { [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
    incr physical
    continue
  }
  incr cells
}
report_design_area
puts "placement: $cells cells, $physical taps and fillers"

# summary
foreach corner $corners {
  puts [format "corner %s %s: setup wns %.1f tns %.1f, hold wns %.1f tns %.1f" $mode $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
    [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}
