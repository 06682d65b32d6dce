# Netlist of a routed level

read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set name [$block getName]

# Leave out the cells that have no signal pin
# Fill, decap and tap cells carry supplies alone. Antenna diodes have a
# signal pin and stay, so that the netlist names every pin that the
# extracted parasitics name.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
    }
  }
  if {!$signal} {
    lappend physical [$master getName]
  }
}
puts "views: $name, [llength $physical] masters without signal pins left out of the netlist"
write_verilog -remove_cells $physical $::env(VIEWS_NETLIST)
puts "views: written $::env(VIEWS_NETLIST)"
