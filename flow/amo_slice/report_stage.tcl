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
set block [ord::get_db_block]
source [file dirname [info script]]/rc.tcl

# parasitics of the stage
set stage $::env(LAYOUT_STAGE)
if {[info exists ::env(LAYOUT_SPEF)] && $::env(LAYOUT_SPEF) ne ""} {
    foreach corner $corners { read_spef -corner $corner $::env(LAYOUT_SPEF) }
} elseif {$stage eq "grt"} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
set mode $::env(LAYOUT_MODE)

# worst paths
report_checks -corner slow -path_delay max -group_path_count 10 -format end
report_checks -corner slow -path_delay max -fields {fanout cap slew} -digits 1
report_checks -corner fast -path_delay min -group_path_count 10 -format end
report_checks -corner slow -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
# the timer's counts over every corner, the SDC's clock-path limit included
puts [format "limits %s: %d slew, %d capacitance, %d fanout violations" $mode \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
report_clock_skew -corner slow
report_clock_skew -corner fast

proc clock_latency {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

# clock tree per corner: register latency and spread, macro clock pins against the register mean
set macro_pins [get_pins -quiet -of_objects [get_cells -hier -filter "ref_name == fakeregfile_64x64"] -filter "is_clock == 1"]
set sinks [::clock_arrival::sinks core_clk]
foreach corner $corners {
    if {![dict exists $sinks $corner]} { puts "clock $corner: no register latency found"; continue }
    set times {}
    dict for {pin latency} [dict get $sinks $corner] {
        if {[get_property [get_cells -of_objects $pin] ref_name] ne "fakeregfile_64x64"} { lappend times $latency }
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set offsets {}
    foreach pin $macro_pins {
        set latency [clock_latency $pin $corner]
        if {$latency ne ""} { lappend offsets [expr {$latency - $mean}] }
    }
    set macro_text "no macro clock pin timed"
    if {[llength $offsets]} {
        set macro_text [format "macros %+.1f to %+.1f" [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
    }
    puts [format "clock %s: %d registers, latency mean %.1f, min %.1f, max %.1f, spread %.1f, %s" \
        $corner [llength $times] $mean $low $high [expr {$high - $low}] $macro_text]
}
set clock_slew 0.0
foreach pin [get_pins -hier -filter "is_register_clock == 1"] {
    set clock_slew [expr {max($clock_slew, [get_property $pin slew_max])}]
}
puts [format "clock pin slew, worst corner: %.1f" $clock_slew]

# size
set cells 0
set physical 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { incr physical; continue }
    incr cells
}
report_design_area
puts "placement: $cells cells, $physical taps and fillers"

# summary
foreach corner $corners {
    puts [format "corner %s %s: setup wns %.1f tns %.1f, hold wns %.1f tns %.1f" $mode $corner \
        [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
        [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}
