# supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and local straps
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# straps over the slices
# M6 and M7 carry the fabric and memory buses over the slices, so their
# straps are kept to about 6% of the tracks.
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0

# The M7 straps lie under the M9 straps, so that the vias from M6 to M9 stack
# at every crossing. Both stand at the mean x of the slice pins nearest to
# them in the three columns (VDD at 9.132 um modulo 10.8, VSS 5.4 um beyond
# less the 0.192 um between the two pins). One pin in two then lies within
# 0.9 um of the stack of its net, the other 4.5 to 5.4 um from it.
add_pdn_stripe -grid top -layer M7 -width 0.288 -spacing 4.92 -pitch 10.8 -offset 8.862 -starts_with POWER

# mesh
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 6.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 3.608 -pitch 10.8 -offset 8.862 -starts_with POWER

# vias
# Cut pitches above M6 are set by hand, because the default via arrays break
# the cut spacing of V6 to V8.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# slice supply pins
# The slices' own M5 straps are their supply pins. The static drop analysis
# draws a slice's whole current from the middle of each of these straps, and
# 0.12 um of M5 is 3.9 ohm a micron, so a pair of M6 straps is centred on
# that line and two more pairs flank it, with M8 straps of the same width
# right above them. Narrow M8 keeps the 0.096 um spacing, and the vias from
# M5 to M9 then stack at every M7 strap. Offsets count from the slice origin.
set slice_master [[ord::get_db] findMaster amo_slice]
set slice_pin_low 1e9
set slice_pin_high -1e9
foreach mpin [[$slice_master findMTerm VDD] getMPins] {
  foreach box [$mpin getGeometry] {
    set slice_pin_low [expr { min($slice_pin_low, [$box yMin]) }]
    set slice_pin_high [expr { max($slice_pin_high, [$box yMax]) }]
  }
}
set pin_middle [expr { ($slice_pin_low + $slice_pin_high) / 2.0 / [[ord::get_db_tech] getDbUnitsPerMicron] }]
set strap_step 0.384
set pair_offset [expr { fmod($pin_middle - $strap_step / 2.0, 10.8) }]

define_pdn_grid -name slices -macro -cells amo_slice -voltage_domains CORE \
  -halo {1.08 1.08 1.08 1.08} -grid_over_pg_pins
foreach layer {M6 M8} {
  add_pdn_stripe -grid slices -layer $layer -width 0.288 -spacing 0.096 -pitch 10.8 \
    -offset $pair_offset -starts_with GROUND
  add_pdn_stripe -grid slices -layer $layer -width 0.288 -pitch [expr { 2 * $strap_step }] \
    -offset [expr { $pin_middle + 2.5 * $strap_step }] -nets VDD -number_of_straps 2
  add_pdn_stripe -grid slices -layer $layer -width 0.288 -pitch [expr { 2 * $strap_step }] \
    -offset [expr { $pin_middle - 4.5 * $strap_step }] -nets VSS -number_of_straps 2
}
add_pdn_connect -grid slices -layers {M5 M6}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid slices -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M8 M9} -cut_pitch 0.114
