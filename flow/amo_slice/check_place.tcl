source [file dirname [info script]]/timing_setup.tcl
if {[info exists ::env(LAYOUT_EDIT)]} { source $::env(LAYOUT_EDIT) }
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}

# constraints as written, every name found
with_output_to_variable messages { read_sdc $::env(LAYOUT_CONSTRAINTS) }
foreach line [split $messages \n] {
    if {[regexp {WARNING|ERROR} $line]} { lappend faults "constraints: $line" }
}

# every endpoint constrained
# The timing graph is built before the capture because the fast RVT library lacks two arcs of the slow one (STA-1122).
estimate_parasitics -placement
sta::worst_slack_cmd max
with_output_to_variable messages { check_setup -verbose -unconstrained_endpoints }
foreach line [split [string trim $messages] \n] {
    if {$line ne ""} { lappend faults "timing setup: $line" }
}

# macros placed, inside the core, on the grid and apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} { lappend faults "macro $name is not placed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend faults "macro $name is off the manufacturing grid" }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "macro $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
if {[catch { check_placement -verbose } message]} { lappend faults "placement: $message" }

# every supply pin on a supply net of its kind
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch { check_power_grid -net $net } message]} { lappend faults "grid $net: $message" }
}

# four chains from scan_in to scan_out through every scan flop, buffers and inverters passed
proc next_stage {net chain} {
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_out\[$chain\]"} { return [list port ""] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} { return [list flop $inst] }
            if {[regexp {^(BUF|INV|HB)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
                }
            }
        }
    }
    return [list none ""]
}

set chained 0
for {set chain 0} {$chain < 4} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        lappend faults "scan chain $chain has no input"
        continue
    }
    set net [$input getNet]
    set count 0
    while {1} {
        lassign [next_stage $net $chain] kind inst
        if {$kind ne "flop"} break
        incr count
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} { set kind none; break }
    }
    if {$kind ne "port"} { lappend faults "scan chain $chain breaks after $count flops" }
    incr chained $count
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
if {$chained != $scan_flops} { lappend faults "scan chains hold $chained of $scan_flops scan flops" }

foreach fault $faults { puts "FAULT $fault" }
puts "placement check: [llength $macros] macros, $chained of $scan_flops flops on chains, [llength $faults] faults"
if {[llength $faults] || ![llength $macros]} { exit 1 }
