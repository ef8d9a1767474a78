proc fail { message } {
  puts "flat timing: FAIL, $message"
  exit 1
}

# inputs
# In FLAT_TOP_SPEF the word CORNER stands for slow or fast, for a stage whose
# estimates are written one file a corner.
foreach name {FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_SLICE_NETLIST FLAT_SLICE_SPEF FLAT_SDC FLAT_MODE} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "$name is not set"
  }
}
set corners {slow fast}
set top_spef {}
foreach corner $corners {
  dict set top_spef $corner [string map [list CORNER $corner] $::env(FLAT_TOP_SPEF)]
}
foreach path [concat [dict values $top_spef] $::env(FLAT_TOP_NETLIST) $::env(FLAT_SLICE_NETLIST) \
    $::env(FLAT_SLICE_SPEF) $::env(FLAT_SDC)] {
  if { ![file readable $path] } {
    fail "cannot read $path"
  }
}

# libraries
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
define_corners {*}$corners
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$release.lib.gz
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  read_liberty -corner $corner $lib_dir/fakeregfile_64x64.lib
}

# netlists, the slice's first so that the top links to it
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design hibbing_amo

set slices [get_cells -quiet u_slice*]
if { [llength $slices] != 8 } {
  fail "[llength $slices] slice instances, expected 8"
}

# parasitics
foreach corner $corners {
  read_spef -corner $corner [dict get $top_spef $corner]
  foreach slice $slices {
    read_spef -corner $corner -path [get_full_name $slice] $::env(FLAT_SLICE_SPEF)
  }
}

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# derates
# The top's constraints give the slices 10%, because their views count as
# typical only. Timed flat, the slices' cells have every corner and take the
# 5% of the rest, and only the macro, with its typical view, keeps 10%.
unset_timing_derate
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]

report_parasitic_annotation
report_checks -corner slow -path_delay max -group_path_count 10 -format end
report_checks -corner slow -path_delay max -fields {fanout cap slew} -digits 1
report_checks -corner fast -path_delay min -group_path_count 10 -format end
report_checks -corner fast -path_delay min -digits 1

# summary
set negative 0
foreach corner $corners {
  set setup [worst_slack -corner $corner -max]
  set hold [worst_slack -corner $corner -min]
  puts [format "flat %s %s: setup wns %.1f tns %.1f, hold wns %.1f tns %.1f" $::env(FLAT_MODE) $corner \
    $setup [total_negative_slack -corner $corner -max] $hold [total_negative_slack -corner $corner -min]]
  if { $setup < 0 || $hold < 0 } {
    set negative 1
  }
}
if { $negative } {
  fail "negative slack in mode $::env(FLAT_MODE)"
}
puts "flat timing: PASS, mode $::env(FLAT_MODE)"
