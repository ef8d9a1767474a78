# What-if of transitions on a routed top, for judging layout ideas before a
# sign-off run: reads the libraries, the layout's database and one corner's
# parasitics, applies the mode's constraints and writes the pins over their
# transition limit. With WHATIF_SIZES, each repeater that drives one of
# those pins is then sized to each listed cell in turn, and a table gives
# the transition at every such pin before and after.
#   WHATIF_LIBS   Liberty files, space separated
#   WHATIF_DB     database of the layout, as the sign-off's layout export writes it
#   WHATIF_SPEF   parasitics of one corner
#   WHATIF_SDC    constraints of one mode
#   WHATIF_OUT    report of the pins over their limit
#   WHATIF_SIZES  optional cells for the sizing table, written to WHATIF_OUT.tsv
foreach lib $::env(WHATIF_LIBS) {
  read_liberty $lib
}
read_db $::env(WHATIF_DB)
set divider [lindex [exec grep -m1 DIVIDER $::env(WHATIF_SPEF)] 1]
sta::set_path_divider $divider
read_spef $::env(WHATIF_SPEF)
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc $::env(WHATIF_SDC)
report_check_types -max_slew -violators > $::env(WHATIF_OUT)
set over [sta::max_slew_violation_count]
puts "whatif: $over pins over their transition limit"
if { $over == 0 || ![info exists ::env(WHATIF_SIZES)] || $::env(WHATIF_SIZES) == "" } {
  exit 0
}

# repeater inputs over the limit, and the repeater ahead of each
set rows {}
set drivers {}
set f [open $::env(WHATIF_OUT)]
while { [gets $f line] >= 0 } {
  if { [regexp {^(bus_\S+)_r(\d+)/A\s} $line -> base k] && ![dict exists $rows ${base}_r$k] } {
    dict set rows ${base}_r$k [expr { $k > 0 ? "${base}_r[expr { $k - 1 }]" : "" }]
  }
}
close $f
set slews {}
dict for { load driver } $rows {
  dict set slews $load [list [format %.1f [get_property [get_pins $load/A] slew_max]]]
}
foreach cell $::env(WHATIF_SIZES) {
  foreach driver [lsort -unique [dict values $rows]] {
    if { $driver != "" } {
      replace_cell [get_cells $driver] $cell
    }
  }
  dict for { load driver } $rows {
    dict lappend slews $load [format %.1f [get_property [get_pins $load/A] slew_max]]
  }
}
set out [open $::env(WHATIF_OUT).tsv w]
puts $out "pin\tdriver\tas_built\t[join $::env(WHATIF_SIZES) \t]"
dict for { load driver } $rows {
  puts $out "$load/A\t$driver\t[join [dict get $slews $load] \t]"
}
close $out
