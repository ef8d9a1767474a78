# Setup repair can string buffers one behind the other at one spot, each only
# adding delay. Such a buffer, driving one buffer within 2 um and nothing
# else, is taken out. Slew and load are then repaired again and the placement
# legalized.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr { 2.0 * $dbu }]
set stacked {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![string match BUF* [$master getName]] || [$inst isDoNotTouch] } {
    continue
  }
  set output "NULL"
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      set output [$iterm getNet]
    }
  }
  if { $output == "NULL" || [llength [$output getBTerms]] > 0 } {
    continue
  }
  set loads [lmap iterm [$output getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
  if { [llength $loads] != 1 } {
    continue
  }
  set next [[lindex $loads 0] getInst]
  if { ![string match BUF* [[$next getMaster] getName]] } {
    continue
  }
  lassign [$inst getLocation] x0 y0
  lassign [$next getLocation] x1 y1
  if { abs($x1 - $x0) + abs($y1 - $y0) <= $reach } {
    lappend stacked [$inst getName]
  }
}
utl::info FLW 40 "[llength $stacked] stacked buffers removed"
if { [llength $stacked] > 0 } {
  remove_buffers {*}$stacked
  estimate_parasitics -placement
  repair_design
}

# The flow's port buffering left reg_rst_n, which feeds its synchronizer and
# the test bypass, with no buffer, and the sign-off's electrical check
# failed on it (runs 129 and 146). Every input but the clocks whose loads
# include a standard cell other than a buffer gets one at its pin, kept from
# later repair.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set buffered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] != "INPUT" || $net == "NULL" || [$net isSpecial]
       || [lsearch -exact $clock_ports [$bterm getName]] >= 0 } {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [$iterm isInputSignal] && [$master isCoreAutoPlaceable]
         && ![string match BUF* [$master getName]] } {
      set bare 1
    }
  }
  if { !$bare } {
    continue
  }
  set box [$bterm getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
  set inst [insert_buffer -buffer_cell [$port_buffer getName] -net [get_nets [$net getName]] \
    -location [list $x $y] -buffer_name port_buf_[$bterm getName]]
  set_dont_touch $inst
  lappend buffered [$bterm getName]
}
utl::info FLW 41 "[llength $buffered] input ports buffered: $buffered"
if { [llength $stacked] > 0 || [llength $buffered] > 0 } {
  detailed_placement
  estimate_parasitics -placement
}
