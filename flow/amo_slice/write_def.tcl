read_db $::env(LAYOUT_DB)
source [file dirname [info script]]/route_pre.tcl
write_def $::env(LAYOUT_DEF)
if {[info exists ::env(LAYOUT_NETLIST)]} {
    set taps {}
    foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
        if {[string match TAPCELL* $master]} { lappend taps $master }
    }
    write_verilog -remove_cells $taps $::env(LAYOUT_NETLIST)
}
