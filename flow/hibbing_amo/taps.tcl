source [file join [file dirname [info script]] geometry.tcl]

# The followpin rail along the notch's south edge is trimmed away with the
# polygon, so the row under that edge is shortened to end at the notch.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set notch_x [expr { round(($::fp(notch_x) - $::fp(core_inset)) * $dbu) }]
set notch_y [expr { round(($::fp(notch_y) - $::fp(core_inset)) * $dbu) }]
foreach row [$block getRows] {
  set site [$row getSite]
  set box [$row getBBox]
  if { [$box yMax] != $notch_y || [$box xMax] <= $notch_x } {
    continue
  }
  lassign [$row getOrigin] x y
  set name [$row getName]
  set orient [$row getOrient]
  set sites [expr { ($notch_x - $x) / [$site getWidth] }]
  odb::dbRow_destroy $row
  if { $sites > 0 } {
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites [$site getWidth]
  }
}

# Rows are cut 1.08 um around every slice so that cells keep off the slice
# pins on M4 and M5.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 1.08 \
  -halo_width_y 1.08
