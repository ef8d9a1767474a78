# usage: gatesyn tools/synth.tcl LEVEL OUT_DIR SOURCES.f SDC [THREADS]
lassign $argv level out_dir source_list sdc_file threads
if {$threads eq ""} { set threads 4 }
file mkdir $out_dir
set_thread_count $threads

# slow corner libraries
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend libs $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_$release.lib.gz
}
lappend libs $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
lappend libs $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
lappend libs $lib_dir/fakeregfile_64x64.lib
read_liberty $libs

# cells left to layout or without a scan twin
# The RVT library is read only for the clock-gate cell that the RTL instantiates.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* *_ASAP7_75t_R}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# registers pair by name with the rtl
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set sources [split [string trim [read [open $source_list]]] \n]
read_rtl -top $level {*}$sources
link_design $level
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -effort high -stages $out_dir/stages
report_results
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 5 > $out_dir/paths.txt
write_netlist $out_dir/$level.v
write_register_record $out_dir/registers.tsv
