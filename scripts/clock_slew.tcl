# Worst transitions on the clock networks of a routed level at one corner,
# on given parasitics (the sign-off's own, for the figures in the run
# records). Every pin and port that the timer places on a clock network is
# listed (the pin property clocks), the macros' and slices' clock pins and
# the buffers in front of them included. It prints figures only; the
# verdicts on the limits are the stage reports' (scripts/stage_limits.py at
# the slice, scripts/clock_path_limits.py at the top).
#
# LAYOUT_DB, LAYOUT_SPEF, LAYOUT_SDC, CLOCK_CORNER (SS, TT or FF), and at the
# top CLOCK_SLICE_VIEWS, the folder of the slice's timing views
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set corner $::env(CLOCK_CORNER)
if {$corner ni {SS TT FF}} { error "CLOCK_CORNER is $corner, not one of SS TT FF" }
foreach vt {LVT RVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_64x64.lib
if {[info exists ::env(CLOCK_SLICE_VIEWS)]} {
    read_liberty $::env(CLOCK_SLICE_VIEWS)/amo_slice_[dict get {SS slow TT typical FF fast} $corner].lib
}
read_db $::env(LAYOUT_DB)
if {![file exists $::env(LAYOUT_SPEF)]} { error "no parasitics at $::env(LAYOUT_SPEF)" }
read_spef $::env(LAYOUT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

set rows {}
set nets {}
foreach pin [get_pins -hier *] {
    if {![llength [get_property $pin clocks]]} continue
    set cell [get_property $pin instance]
    lappend rows [list [get_property $pin slew_max] [get_full_name $pin] [get_property $cell ref_name]]
    dict set nets [get_full_name [get_nets -of_objects $pin]] 1
}
foreach port [get_ports *] {
    if {![llength [get_property $port clocks]]} continue
    lappend rows [list [get_property $port slew_max] [get_full_name $port] port]
}
if {![llength $rows]} { error "no pin found on a clock network" }
set rows [lsort -real -decreasing -index 0 $rows]
puts [format "clock network %s: %d pins on %d nets, worst %.2f ps" $corner [llength $rows] [dict size $nets] [lindex $rows 0 0]]
foreach row [lrange $rows 0 9] {
    puts [format "  %7.2f ps  %s (%s)" {*}$row]
}
