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
write_timing_model -library_name hibbing_amo_$corner -cell_name hibbing_amo $::env(VIEW_LIB)
