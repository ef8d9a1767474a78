set block [ord::get_db_block]
set db [ord::get_db]

# scan enable from the port
set enable_net [[$block findBTerm scan_en] getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $enable_net
}

# plain flops to scan flops of the same drive and vt
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} continue
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} { utl::error FLW 910 "no scan twin for $master_name" }
    # swapMaster refuses a master with more pins, so the flop is rebuilt under its own name
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
    }
    [$inst findITerm SE] connect $enable_net
    # scan input held on the data net until the chains are stitched after placement
    [$inst findITerm SI] connect [dict get $nets D]
    incr swapped
}

# nothing may remain outside the chains
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $name]} {
        utl::error FLW 911 "register [$inst getName] ($name) has no scan twin"
    }
}
puts "scan swap: $swapped flops"
