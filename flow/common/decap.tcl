# Decap before detailed routing

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master} {
  upvar 1 dbu dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Sum the standard cell area that the decap share counts against
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match CORE* [$master getType]] && [$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}

# Find the hot spots that guide the insertion
set_pdnsim_net_voltage -net VDD -voltage $::env(DECAP_SUPPLY_VOLTAGE)
analyze_power_grid -net VDD

# Insert decap up to the share of the cell area
# insert_decap counts in capacitance. Each decap cell is given its own area
# as its weight, so the target below is an area in um2.
set weights {}
foreach name $::env(DECAP_CELLS) {
  lappend weights $name [master_area [[ord::get_db] findMaster $name]]
}
set target [expr {$cell_area * $::env(DECAP_SHARE) / 100.0 * 1.02}]
insert_decap -target_cap $target -cells $weights
global_connect

# Report the decap that was placed
set decap_area 0.0
set decap_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(DECAP_CELLS)} {
    set decap_area [expr {$decap_area + [master_area [$inst getMaster]]}]
    incr decap_count
  }
}
set share [expr {100.0 * $decap_area / $cell_area}]
puts [format "decap: %d cells, %.0f um2, %.2f%% of %.0f um2 of cells (at least %s%%)" \
  $decap_count $decap_area $share $cell_area $::env(DECAP_SHARE)]
if {$share < $::env(DECAP_SHARE)} {
  utl::error FLW 950 "decap covers less than $::env(DECAP_SHARE)% of the cell area"
}
