set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

proc driver_of_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# true if the net reaches the clock port through buffers and an even number of inverters
proc ungated_clock_net {net} {
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [expr {$inversions % 2 == 0}] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return 0 }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match INV* $master]} {
            incr inversions
        } elseif {![string match BUF* $master]} {
            return 0
        }
        set net ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set net [$iterm getNet] }
        }
        if {$net eq ""} { return 0 }
    }
    return 0
}

proc rise_arrival {pin_name} {
    with_output_to_variable text { report_arrival -scene slow -digits 3 [get_pins $pin_name] }
    if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return $late }
    return ""
}

# register latency of the new tree
set ::clock_tree_built 1
read_sdc $::env(SLICE_FLOW_SDC)
set_propagated_clock [all_clocks]
set register_mean [mean_clock_arrival core_clk slow]

# ungated tree nets with the arrival at their driver
set candidates {}
foreach net [$block getNets] {
    if {![string match clknet* [$net getName]]} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "" || ![ungated_clock_net $net]} continue
    set arrival [rise_arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    if {$arrival eq ""} continue
    lappend candidates [list $net $arrival [list [pin_location $driver]]]
}

# one buffer a macro clock pin, fed from a tree net that arrives early enough
# A feed is judged by its driver's distance, not by its nearest sink, because
# a trunk net that passes near the macro row can still have its driver far
# away, and the added wire then breaks the clock slew limit.
# Each pin loads 25 fF, so a pin gets its own buffer at the top row, under
# the pin, to keep its slew under the clock limit. The pin stands about
# 28 um above that row, and the wire up the pin channel gives most of the
# pin's slew, so the buffer is a BUFx24 in SLVT: on the routed slice it
# took the worst pin about 6 ps further under the limit than a BUFx12f in
# LVT. The feed is picked so that
# the macro is clocked about 20 ps before the register mean, which keeps hold
# buffers off the macro inputs. The buffer and the wires to it take about
# 95 ps at SS, and a second pass corrects each feed by the arrival measured
# at its pin.
proc nearest_feed {candidates x y target window} {
    set best ""
    foreach candidate $candidates {
        lassign $candidate net arrival points
        if {abs($arrival - $target) > $window} continue
        foreach point $points {
            set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
            if {$best eq "" || $distance < [lindex $best 2]} { set best [list $net $arrival $distance] }
        }
    }
    return $best
}

set macro_early 20.0
set feed_delay 95.0
set window 15.0
set macro_target [expr {$register_mean - $macro_early}]
set row_top 0
foreach row [$block getRows] { set row_top [expr {max($row_top, [[$row getBBox] yMax])}] }
set feeds {}
foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    lassign [pin_location $iterm] x y
    set feed [nearest_feed $candidates $x $y [expr {$macro_target - $feed_delay}] $window]
    if {$feed eq ""} { utl::error FLW 941 "no tree net arrives in time for $inst_name/$pin_name" }
    $iterm connect [lindex $feed 0]
    set location [list [expr {double($x) / $dbu}] [expr {double($row_top) / $dbu - 0.3}]]
    set buffer [insert_buffer -buffer_cell BUFx24_ASAP7_75t_SL -load_pins [get_pins $inst_name/$pin_name] \
        -location $location -buffer_name macro_clock -net_name macro_clock]
    dict set feeds $inst_name/$pin_name [list [get_full_name $buffer] [lindex $feed 1]]
}
estimate_parasitics -placement

# second pass on the measured arrivals
dict for {pin_name feed} $feeds {
    lassign $feed buffer_name feed_arrival
    set error [expr {[rise_arrival $pin_name] - $macro_target}]
    if {abs($error) < 8.0} continue
    set input [[$block findInst $buffer_name] findITerm A]
    lassign [pin_location $input] x y
    set feed [nearest_feed $candidates $x $y [expr {$feed_arrival - $error}] 8.0]
    if {$feed eq ""} continue
    $input disconnect
    $input connect [lindex $feed 0]
}
estimate_parasitics -placement

# repeaters on long feeds
# An early feed is often a tree net whose driver stands far from the macro
# row, and the SDC holds every pin on a clock path to 60 ps. Where the wire
# to a macro buffer gives more than 55 ps at SS on placement parasitics, the
# feed gets a trunk repeater a fifth of the way from its driver, and each
# macro on it a repeater halfway from the trunk to its buffers. Routed, such
# pins read 3 to 5 ps under this estimate, and sign-off's extraction about
# 1 ps over the flow's, so 55 ps leaves about 5 ps to the limit. The feed
# is a tree net that also drives clock gates and tree buffers, so it gets
# only the short stub to the trunk: repeaters halfway along on the feed
# itself loaded it with their wires and slowed that part of the tree. One
# repeater a macro below the trunk, because the buffers of the macros on
# one feed spread along the row, and one repeater that drove all of them
# carried that length again. The two repeaters delay a macro by about
# 20 ps, which the early target leaves room for: the macros stay clocked
# ahead of the register mean.
set feed_slew_limit 55.0
set trunk_share 0.2

proc pins_centroid {block pins} {
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
        lassign [pin_location [$block findITerm [get_full_name $pin]]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
}

set slow_feeds {}
dict for {pin_name feed} $feeds {
    set buffer_name [lindex $feed 0]
    set input [get_pins $buffer_name/A]
    if {[get_property $input slew_max] <= $feed_slew_limit} continue
    set net_name [[[[$block findInst $buffer_name] findITerm A] getNet] getName]
    set macro [lindex [split $pin_name /] 0]
    set inputs {}
    if {[dict exists $slow_feeds $net_name $macro]} { set inputs [dict get $slow_feeds $net_name $macro] }
    dict set slow_feeds $net_name $macro [concat $inputs [list $input]]
}
set repeated 0
dict for {net_name macros} $slow_feeds {
    lassign [pin_location [driver_of_net [$block findNet $net_name]]] driver_x driver_y
    set all_inputs {}
    dict for {macro inputs} $macros { lappend all_inputs {*}$inputs }
    lassign [pins_centroid $block $all_inputs] center_x center_y
    set trunk_x [expr {$driver_x + ($center_x - $driver_x) * $trunk_share}]
    set trunk_y [expr {$driver_y + ($center_y - $driver_y) * $trunk_share}]
    insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -load_pins $all_inputs \
        -location [list [expr {$trunk_x / $dbu}] [expr {$trunk_y / $dbu}]] -buffer_name macro_trunk -net_name macro_trunk
    dict for {macro inputs} $macros {
        lassign [pins_centroid $block $inputs] macro_x macro_y
        insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins $inputs \
            -location [list [expr {($trunk_x + $macro_x) / 2.0 / $dbu}] [expr {($trunk_y + $macro_y) / 2.0 / $dbu}]] \
            -buffer_name macro_feed -net_name macro_feed
        incr repeated [llength $inputs]
    }
}
puts "macro clock buffers behind repeaters: $repeated, on [dict size $slow_feeds] feeds"
detailed_placement
estimate_parasitics -placement
foreach pin_name [dict keys $feeds] {
    puts [format "macro clock %s: %+.1f ps against the register mean at slow" $pin_name \
        [expr {[rise_arrival $pin_name] - $register_mean}]]
}
puts [format "register latency mean at slow: %.1f ps" $register_mean]
set feed_slew 0.0
foreach inst [$block getInsts] {
    if {![string match macro_* [$inst getName]]} continue
    set feed_slew [expr {max($feed_slew, [get_property [get_pins [$inst getName]/A] slew_max])}]
}
puts [format "macro clock buffer input slew, worst at slow: %.1f ps" $feed_slew]

# tree before the new chain order and repair
write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb

# shift paths by leaf
# The chains are stitched again leaf by leaf. Two flops on one leaf share
# their clock path, so the shift path between them needs no hold buffer,
# while a hop to another leaf carries the derates of both branches.
source [file dirname [info script]]/scan_reorder.tcl
detailed_placement
estimate_parasitics -placement

# port budgets against the built tree, then repair
read_sdc $::env(SLICE_FLOW_SDC)
set_propagated_clock [all_clocks]
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
