# Top-level pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the spine band below the partition row
set spine_top [[$block getCoreArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set spine_top [expr {min($spine_top, [[$inst getBBox] yMin])}]
  }
}
set spine_top [expr {double($spine_top) / $dbu}]

# Sort the ports by edge
set west {}
set east {}
set south {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {[string match $::env(PINS_WEST) $name]} {
    lappend west $name
  } elseif {[string match $::env(PINS_EAST) $name]} {
    lappend east $name
  } else {
    lappend south $name
  }
}

# Put the camera stream west and the depth stream east, beside the spine
set_io_pin_constraint -pin_names $west -region [format "left:0-%.2f" $spine_top]
set_io_pin_constraint -pin_names $east -region [format "right:0-%.2f" $spine_top]
set_io_pin_constraint -pin_names $south -region bottom:*
puts "pins: [llength $west] west, [llength $east] east, [llength $south] south"
