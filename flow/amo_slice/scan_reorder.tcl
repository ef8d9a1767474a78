set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 4
set lane_height [expr {6.0 * $dbu}]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return "NULL"
}

proc flop_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# chain order as stitched, by the buffers and inverters on its nets
proc chain_flops {block chain} {
    set flops {}
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    while {1} {
        set queue [list $net]
        set next ""
        while {[llength $queue] && $next eq ""} {
            set net [lindex $queue 0]
            set queue [lrange $queue 1 end]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} { set next $inst; break }
                if {[regexp {^(BUF|INV)} $master]} {
                    set out [[driver_of_inst $inst] getNet]
                    if {$out ne "NULL"} { lappend queue $out }
                }
            }
        }
        if {$next eq ""} break
        lappend flops $next
        set net [[$next findITerm QN] getNet]
        if {$net eq "NULL"} break
    }
    return $flops
}

proc driver_of_inst {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

set report [open $::env(REPORTS_DIR)/scan_chains_cts.txt w]
set removed 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set flops [chain_flops $block $chain]
    if {![llength $flops]} { utl::error FLW 950 "scan chain $chain not found" }

    # ends of the chain as stitched
    set first_net [[[lindex $flops 0] findITerm SI] getNet]
    set last_net [[[lindex $flops end] findITerm QN] getNet]

    # leaves in lanes, alternately west and east as the placement stitch did
    set low 1e12
    set high -1e12
    set groups {}
    foreach inst $flops {
        lassign [flop_center $inst] x y
        set low [expr {min($low, $y)}]
        set high [expr {max($high, $y)}]
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list $inst $x $y]
    }
    set lanes [expr {2 * max(1, int(round(($high - $low) / $lane_height / 2.0)))}]
    set span [expr {max(1.0, double($high - $low + 1) / $lanes)}]
    set keyed {}
    dict for {leaf members} $groups {
        set sum_x 0.0
        set sum_y 0.0
        foreach member $members {
            set sum_x [expr {$sum_x + [lindex $member 1]}]
            set sum_y [expr {$sum_y + [lindex $member 2]}]
        }
        set center_x [expr {$sum_x / [llength $members]}]
        set center_y [expr {$sum_y / [llength $members]}]
        set lane [expr {min($lanes - 1, int(($center_y - $low) / $span))}]
        set along [expr {$lane % 2 == 0 ? -$center_x : $center_x}]
        lappend keyed [list $leaf $lane $along]
    }
    set leaf_order [lsort -integer -index 1 [lsort -real -index 2 $keyed]]

    # flops of a leaf by nearest neighbour from where the chain stands
    set ordered {}
    lassign [flop_center [lindex $flops 0]] at_x at_y
    foreach item $leaf_order {
        set left [dict get $groups [lindex $item 0]]
        while {[llength $left]} {
            set best 0
            set best_distance -1
            set index 0
            foreach member $left {
                set distance [expr {abs([lindex $member 1] - $at_x) + abs([lindex $member 2] - $at_y)}]
                if {$best_distance < 0 || $distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
                incr index
            }
            lassign [lindex $left $best] inst at_x at_y
            lappend ordered $inst
            set left [lreplace $left $best $best]
        }
    }

    # stitch again, then hang the old end's load on the new end
    set previous $first_net
    set loose {}
    foreach inst $ordered {
        set scan_input [$inst findITerm SI]
        set old [$scan_input getNet]
        if {$old ne "NULL" && $old ne $previous} { lappend loose $old }
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_q_[$inst getId]"]
            [$inst findITerm QN] connect $previous
        }
        puts $report "$chain [$inst getName]"
    }
    # The walk back from scan_out stops at the first net that also feeds
    # logic, so that a buffer shared with a functional load keeps its input.
    if {$previous ne $last_net} {
        set hook [$block findBTerm "scan_out\[$chain\]"]
        set net [$hook getNet]
        while {$net ne $last_net} {
            set loads [llength [$net getBTerms]]
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} { incr loads }
            }
            if {$loads > 1} break
            set driver [driver_of $net]
            if {$driver eq "" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
                utl::error FLW 951 "scan_out\[$chain\] is not reached from the end of chain $chain"
            }
            foreach iterm [[$driver getInst] getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set hook $iterm }
            }
            set net [$hook getNet]
        }
        $hook disconnect
        $hook connect $previous
    }

    # buffers left without a load on the old shift nets go
    while {[llength $loose]} {
        set net [lindex $loose 0]
        set loose [lrange $loose 1 end]
        if {[llength [$net getBTerms]]} continue
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
        }
        if {$loads} continue
        set driver [driver_of $net]
        if {$driver eq ""} continue
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
        set upstream [input_net $inst]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        if {$upstream ne "NULL"} { lappend loose $upstream }
    }
    puts "scan chain $chain: [llength $ordered] flops on [dict size $groups] leaves in $lanes lanes"
}
close $report
puts "scan reorder: $removed shift buffers removed"
