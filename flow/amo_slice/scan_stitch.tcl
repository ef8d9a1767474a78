set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 4

# scan flops by their place after the first global placement
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flops [lsort -integer -index 2 $flops]
set total [llength $flops]
if {$total < $chain_count} { utl::error FLW 930 "only $total scan flops" }

# one horizontal band a chain, walked in an even number of lanes so that both ends lie east
set lane_height [expr {6.0 * $dbu}]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set band [lrange $flops $first $last]
    set low [lindex $band 0 2]
    set high [lindex $band end 2]
    set lanes [expr {2 * max(1, int(round(($high - $low) / $lane_height / 2.0)))}]
    set span [expr {max(1.0, double($high - $low + 1) / $lanes)}]
    set keyed {}
    foreach flop $band {
        lassign $flop inst x y
        set lane [expr {min($lanes - 1, int(($y - $low) / $span))}]
        set along [expr {$lane % 2 == 0 ? -$x : $x}]
        lappend keyed [list $inst $lane $along]
    }
    set ordered [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]

    set input [$block findBTerm "scan_in\[$chain\]"]
    set previous [$input getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $input connect $previous
    }
    foreach item $ordered {
        set inst [lindex $item 0]
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_q_[$inst getId]"]
            [$inst findITerm QN] connect $previous
        }
        puts $report "$chain [$inst getName]"
    }

    # the tie that held the output low goes
    set output [$block findBTerm "scan_out\[$chain\]"]
    set tied [$output getNet]
    $output disconnect
    $output connect $previous
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
        foreach iterm [$tied getITerms] {
            set driver [$iterm getInst]
            if {[string match TIE* [[$driver getMaster] getName]] && [$iterm isOutputSignal]} {
                odb::dbInst_destroy $driver
            }
        }
        if {[llength [$tied getITerms]] == 0} { odb::dbNet_destroy $tied }
    }
    puts "scan chain $chain: [llength $ordered] flops in $lanes lanes"
}
close $report
