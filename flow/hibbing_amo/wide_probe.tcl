# every candidate wide, and the nets that then detour listed
read_db $::env(PROBE_DB)
set block [ord::get_db_block]
source [file dirname [info script]]/fastroute.tcl
remove_fillers
set names [split [string trim [read [open $::env(PROBE_NETS)]]] "\n"]
global_route -start_incremental
if { [$block findNonDefaultRule eco_wide] eq "NULL" } {
  create_ndr -name eco_wide -width {M6:M7 *2}
}
set lengths {}
foreach name $names {
  set net [$block findNet $name]
  dict set lengths $name [[$net getWire] getLength]
  assign_ndr -ndr eco_wide -net $name
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental
detailed_route -verbose 0
set out [open $::env(PROBE_OUT) w]
set count 0
dict for { name length } $lengths {
  set wire [[$block findNet $name] getWire]
  if { $wire eq "NULL" || [$wire getLength] > $::env(ECO_WIDE_GROWTH) * $length } {
    puts $out $name
    incr count
  }
}
close $out
puts "probe: $count of [llength $names] nets detoured"
