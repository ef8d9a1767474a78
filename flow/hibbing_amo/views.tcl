set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set corner $::env(VIEW_CORNER)
set tag [dict get {slow SS typical TT fast FF} $corner]

# one corner a session, so that each view keeps its own clock-to-output
foreach vt {LVT RVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$release.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
read_liberty $::env(SLICE_VIEWS)/amo_slice_$corner.lib
read_db $::env(LAYOUT_DB)
source [file dirname [info script]]/rc.tcl
read_spef $::env(LAYOUT_SPEF)

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

report_clock_latency
write_timing_model -library_name hibbing_amo_$corner -cell_name hibbing_amo $::env(VIEW_MODEL)

# the model writer leaves the derates out, so each output's worst arrival is
# written with and without them, and its arcs are scaled by the ratio after.
# the derated arrival keeps the reconvergence credit that sign-off gives
# against the port's reference pin, found as the slack it adds.
proc output_paths {delay} {
  set paths {}
  foreach path [find_timing_paths -to [all_outputs] -path_delay $delay -endpoint_path_count 1 -group_path_count 100000] {
    dict set paths [get_full_name [get_property $path endpoint]] [list [get_property $path arrival] [get_property $path slack]]
  }
  return $paths
}

set late [output_paths max]
set early [output_paths min]
set sta_crpr_enabled 0
set late_pessimistic [output_paths max]
set early_pessimistic [output_paths min]
set sta_crpr_enabled 1
unset_timing_derate
set late_plain [output_paths max]
set early_plain [output_paths min]

set stream [open $::env(VIEW_ARRIVALS) w]
puts $stream "port late late_plain early early_plain"
foreach port [lsort [dict keys $late]] {
  lassign [dict get $late $port] late_arrival late_slack
  lassign [dict get $early $port] early_arrival early_slack
  set late_credit [expr {$late_slack - [lindex [dict get $late_pessimistic $port] 1]}]
  set early_credit [expr {$early_slack - [lindex [dict get $early_pessimistic $port] 1]}]
  puts $stream [format "%s %.3f %.3f %.3f %.3f" $port [expr {$late_arrival - $late_credit}] \
    [lindex [dict get $late_plain $port] 0] [expr {$early_arrival + $early_credit}] [lindex [dict get $early_plain $port] 0]]
}
close $stream
