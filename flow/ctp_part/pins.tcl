# Partition pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Put every signal port on the south edge, facing the top's spine
set signal_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signal_ports [$bterm getName]
  }
}
set_io_pin_constraint -pin_names $signal_ports -region bottom:*
puts "pins: [llength $signal_ports] ports on the south edge"

# Keep pins out from under a macro that stands on the south core edge
# A pin there could be reached only around the macro, since the macro
# blocks Metal1 to Metal4 and Metal5 runs east-west.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] - [$core yMin] < 20 * $dbu} {
    set x0 [expr {double([$box xMin]) / $dbu - $::env(MACRO_HALO)}]
    set x1 [expr {double([$box xMax]) / $dbu + $::env(MACRO_HALO)}]
    append ::env(PLACE_PINS_ARGS) [format " -exclude bottom:%.2f-%.2f" $x0 $x1]
    puts [format "pins: none below %s from %.2f to %.2f um" [$inst getName] $x0 $x1]
  }
}
