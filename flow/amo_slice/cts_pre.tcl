# macro clock pins off the tree
# The tree builder would give the macros a tree of their own, clocked well
# before the registers, so their pins are taken off here and hung on the
# register tree after it is built.
set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach name {rclk wclk} {
        set iterm [$inst findITerm $name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        lappend ::macro_clock_pins [list [$inst getName] $name]
        $iterm disconnect
    }
}
puts "macro clock pins taken off the tree: [llength $::macro_clock_pins]"
