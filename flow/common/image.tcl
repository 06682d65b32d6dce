# Layout picture

foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Drop the supply pins and the supply wires off the listed layers, which would hide the cells
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ni $::env(IMAGE_LAYERS)} {
        odb::dbSBox_destroy $box
      }
    }
  }
}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}
save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_FILE)
