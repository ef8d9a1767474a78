set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Every functional flop becomes the scan flop of the same drive and Vt. The
# flop is rebuilt under its own name, because swapMaster refuses a master with
# more pins. SI sits on the data net until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive vt] } {
    continue
  }
  set scan_master [[ord::get_db] findMaster "SDFHx${drive}_ASAP7_75t_${vt}"]
  if { $scan_master == "NULL" } {
    utl::error FLW 10 "no scan flop for $master_name"
  }
  set name [$inst getName]
  set nets {}
  foreach pin { CLK D QN } {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  dict for { pin net } $nets {
    if { $net != "NULL" } {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  [$inst findITerm SI] connect [dict get $nets D]
  incr swapped
}
utl::info FLW 12 "$swapped flops swapped to scan flops"

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [regexp {^(DFF|DHL|DLL)} $master_name] } {
    utl::error FLW 13 "[$inst getName] ($master_name) has no scan flop"
  }
}
