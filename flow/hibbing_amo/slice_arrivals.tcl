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
  read_liberty -corner $corner $lib_dir/fakeregfile_64x64.lib
}
read_db $::env(LAYOUT_DB)
foreach corner $corners {
  read_spef -corner $corner $::env(LAYOUT_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

# register latency from the slice's clock pin
# Macros are left out, as in the slice's own skew figure.
set sinks [::clock_arrival::sinks core_clk]
set out [open $::env(LAYOUT_ARRIVALS) w]
puts $out [join {corner pin latency_ps} \t]
foreach corner $corners {
  if { ![dict exists $sinks $corner] } {
    utl::error FLW 60 "no register latency at $corner"
  }
  set count 0
  dict for { pin latency } [dict get $sinks $corner] {
    if { [get_property [get_cells -of_objects $pin] ref_name] eq "fakeregfile_64x64" } {
      continue
    }
    puts $out [join [list $corner [get_full_name $pin] [format %.3f $latency]] \t]
    incr count
  }
  puts "slice registers at $corner: $count"
}
close $out
