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

# Place the pins where release 1.1 had them
# The pin placer moved 221 of the 407 pins between two builds, and a
# metal-only ECO must keep them, so the top takes its pin positions from a
# file. The pin placer then has no pin left to place. Without the file the
# pins are placed on their edges as below.
if {[info exists ::env(PIN_POSITIONS)]} {
  source $::env(PIN_POSITIONS)
  set unplaced {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
      lappend unplaced [$bterm getName]
    }
  }
  if {[llength $unplaced] > 0} {
    utl::error FLW 960 "[llength $unplaced] ports have no fixed position, first [lindex $unplaced 0]"
  }
  puts "pins: [expr {[llength $west] + [llength $east] + [llength $south]}] pins at fixed positions"
} else {
  # Put the camera stream west and the depth stream east, beside the spine
  set_io_pin_constraint -pin_names $west -region [format "left:0-%.2f" $spine_top]
  set_io_pin_constraint -pin_names $east -region [format "right:0-%.2f" $spine_top]
  set_io_pin_constraint -pin_names $south -region bottom:*
  puts "pins: [llength $west] west, [llength $east] east, [llength $south] south"
}
