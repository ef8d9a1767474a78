set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach vt { L R SL } {
  read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(SLICE_LEF)
read_def $::env(LAYOUT_DEF)

# Display controls need the GUI, so the supply wiring is dropped from this
# read-only copy instead, to let the cells, slices and margins show.
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] == "POWER" || [$net getSigType] == "GROUND" } {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
    }
  }
}
save_image -resolution $::env(RESOLUTION) $::env(IMAGE)
