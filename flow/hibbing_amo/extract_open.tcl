# The router's own extraction gives the long bus wires about a sixth less
# delay than OpenRCX on the same metal, and the sign-off's parasitics equal
# OpenRCX's, so the second stepping's repair reads OpenRCX. The technology
# LEF holds no via resistance: the platform's setRC.tcl values are set first.
set platform $::env(FLOW_HOME)/platforms/asap7
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

set vias 0
set fh [open $platform/setRC.tcl]
foreach line [split [read $fh] "\n"] {
  if { [regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> via kohms] } {
    set layer [[ord::get_db_tech] findLayer $via]
    if { $layer eq "NULL" } {
      error "via layer $via of setRC.tcl is not in the technology"
    }
    $layer setResistance [expr { $kohms * 1000.0 }]
    incr vias
  }
}
close $fh
if { $vias == 0 } {
  error "no via resistance found in $platform/setRC.tcl"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: $vias via layers, [llength [[ord::get_db_block] getNets]] nets written to $::env(EXTRACT_SPEF)"
