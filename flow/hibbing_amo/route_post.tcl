# A detailed route that ends with violations goes on from its own wires,
# first as it stands and then with the wires of the nets that the report
# names taken out, so that those nets are routed anew on their guides. The
# layout of run 147's trial A kept one cut-spacing violation on V6 of a bus
# net over slice 0 after the first call, and after a second call as well.
set report $::env(REPORTS_DIR)/5_route_drc.rpt
foreach pass {kept cleared} {
  if { ![file exists $report] || [file size $report] == 0 } {
    break
  }
  set names {}
  set f [open $report]
  while { [gets $f line] >= 0 } {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      lappend names $name
    }
  }
  close $f
  set names [lsort -unique $names]
  if { $pass == "cleared" } {
    foreach name $names {
      set net [[ord::get_db_block] findNet $name]
      if { $net != "NULL" && [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  utl::info FLW 70 "detailed routing left violations on [llength $names] nets; routing again ($pass wires)"
  detailed_route {*}$::all_args
}
