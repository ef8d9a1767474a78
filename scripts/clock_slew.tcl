# Worst transitions on the clock network of a routed slice at one corner,
# on given parasitics (the sign-off's own, for the figures in the run
# records). The network is traced from the clock port through buffers,
# inverters and clock gates, and every input pin on it is listed, the
# macros' clock pins and the inputs of the buffers in front of them
# included. It prints figures only; the verdict on the limits is the stage
# report's (scripts/stage_limits.py).
#
# LAYOUT_DB, LAYOUT_SPEF, LAYOUT_SDC, CLOCK_CORNER (SS, TT or FF) and
# CLOCK_PORT (default core_clk)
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
read_db $::env(LAYOUT_DB)
if {![file exists $::env(LAYOUT_SPEF)]} { error "no parasitics at $::env(LAYOUT_SPEF)" }
read_spef $::env(LAYOUT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

set port core_clk
if {[info exists ::env(CLOCK_PORT)]} { set port $::env(CLOCK_PORT) }
set block [ord::get_db_block]
set bterm [$block findBTerm $port]
if {$bterm eq "NULL"} { error "no port $port" }
set queue [list [$bterm getNet]]
set seen {}
set rows {}
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
        lappend rows [list [get_property [get_pins $pin_name] slew_max] $pin_name $master]
        if {[regexp {^(BUF|INV|ICG)} $master] && [[$iterm getMTerm] getName] in {A CLK}} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
            }
        }
    }
}
if {![llength $rows]} { error "no pin found on the clock network of $port" }
set rows [lsort -real -decreasing -index 0 $rows]
puts [format "clock network %s %s: %d pins on %d nets, worst %.2f ps" $port $corner [llength $rows] [dict size $seen] [lindex $rows 0 0]]
foreach row [lrange $rows 0 9] {
    puts [format "  %7.2f ps  %s (%s)" {*}$row]
}
