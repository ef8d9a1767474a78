set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set corner $::env(LAYOUT_CORNER)
set tag [dict get {slow SS typical TT fast FF} $corner]
define_corners $corner
foreach vt {LVT RVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$release.lib.gz
  }
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
read_liberty -corner $corner $::env(SLICE_VIEWS)/amo_slice_$corner.lib
read_db $::env(LAYOUT_DB)
# trial wire values in place of the flow's
if { [info exists ::env(LAYOUT_RC)] } {
  source $::env(LAYOUT_RC)
} else {
  source [file dirname [info script]]/rc.tcl
}

# global-route or placement estimate, or extracted parasitics
set parasitics $::env(LAYOUT_PARASITICS)
if { $parasitics eq "grt" } {
  estimate_parasitics -global_routing
} elseif { $parasitics eq "placement" } {
  estimate_parasitics -placement
} else {
  read_spef -corner $corner $parasitics
}

set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
set out [open $::env(LAYOUT_TABLE) w]
puts $out [join {kind pin value_ps} \t]

proc rise_arrival { pin } {
  with_output_to_variable text { report_arrival -digits 3 $pin }
  if { [regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
    return [expr { ($early + $late) / 2.0 }]
  }
  return ""
}

# core_clk at the registers, the slices' clock pins and the tree's buffers
set sinks [::clock_arrival::sinks core_clk]
dict for { pin latency } [dict get $sinks $corner] {
  puts $out [join [list register [get_full_name $pin] [format %.3f $latency]] \t]
}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == amo_slice"] -filter "name == core_clk"] {
  set latency [rise_arrival $pin]
  if { $latency ne "" } {
    puts $out [join [list slice [get_full_name $pin] [format %.3f $latency]] \t]
  }
}
foreach inst [get_cells -filter "ref_name =~ BUF*_ASAP7_75t_SL"] {
  set pin [get_pins -of_objects $inst -filter "direction == input"]
  set latency [rise_arrival $pin]
  if { $latency ne "" } {
    puts $out [join [list tree [get_full_name $pin] [format %.3f $latency]] \t]
  }
}

# setup and hold slack at every timed endpoint
set endpoints [concat [all_registers -data_pins] [all_outputs] \
  [get_pins -of_objects [get_cells -filter "ref_name == amo_slice"] -filter "direction == input"]]
foreach pin $endpoints {
  set hold [get_property $pin slack_min]
  set setup [get_property $pin slack_max]
  set name [get_full_name $pin]
  if { [string is double -strict $hold] && abs($hold) < 1e6 } {
    puts $out [join [list hold $name [format %.3f $hold]] \t]
  }
  if { [string is double -strict $setup] && abs($setup) < 1e6 } {
    puts $out [join [list setup $name [format %.3f $setup]] \t]
  }
}
close $out
if { [info exists ::env(LAYOUT_WIRES)] } {
  report_wire_length -net [get_nets *] -verbose -file $::env(LAYOUT_WIRES)
}
puts [format "table %s %s: hold wns %.1f, setup wns %.1f" $corner $parasitics \
  [worst_slack -min] [worst_slack -max]]
