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
  detailed_placement
  estimate_parasitics -placement
}
