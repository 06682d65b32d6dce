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

# Fill the row gaps with decap for Activ density
# Filler cells carry about 29% Activ and decap cells about 50%, and the
# kit's density rule asks for 35% of the die: with plain filler in every
# gap a partition reads 32.4%. So the gaps take decap cells here, before
# detailed routing, where the router sees their Metal1 (placed after
# routing they break rule M1.b). Each gap keeps DECAP_FILL_KEEP sites at
# its right end free for the diodes and buffers that the router's antenna
# repair and the electrical repair after routing still place; the last
# gaps take plain filler cells after routing.
set fill_masters {}
foreach name $::env(DECAP_CELLS) {
  set master [[ord::get_db] findMaster $name]
  lappend fill_masters [list [$master getWidth] $master]
}
set fill_masters [lsort -integer -decreasing -index 0 $fill_masters]
set keep $::env(DECAP_FILL_KEEP)

# Note the occupied spans of every row height, by the rows' lower edges
set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set row_base [[[lindex $rows 0] getBBox] yMin]
foreach row $rows {
  set row_base [expr {min($row_base, [[$row getBBox] yMin])}]
}
set spans [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  set box [$inst getBBox]
  set first [expr {([$box yMin] - $row_base) / $row_height}]
  set last [expr {([$box yMax] - $row_base - 1) / $row_height}]
  for {set k [expr {max($first, 0)}]} {$k <= $last} {incr k} {
    dict lappend spans [expr {$row_base + $k * $row_height}] [list [$box xMin] [$box xMax]]
  }
}

# Hard placement blockages (the halos round the macros) take no cells either
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  set first [expr {([$box yMin] - $row_base) / $row_height}]
  set last [expr {([$box yMax] - $row_base - 1) / $row_height}]
  for {set k [expr {max($first, 0)}]} {$k <= $last} {incr k} {
    dict lappend spans [expr {$row_base + $k * $row_height}] [list [$box xMin] [$box xMax]]
  }
}

set fill_count 0
set fill_area 0.0
foreach row $rows {
  set site_width [[$row getSite] getWidth]
  set box [$row getBBox]
  set y [$box yMin]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set occupied {}
  if {[dict exists $spans $y]} {
    set occupied [lsort -integer -index 0 [dict get $spans $y]]
  }
  lappend occupied [list $x1 $x1]
  set cursor $x0
  foreach span $occupied {
    lassign $span lo hi
    if {$hi <= $cursor} {
      continue
    }
    set lo [expr {min($lo, $x1)}]
    if {$lo > $cursor} {
      # A gap from cursor to lo, on the row's site grid
      set start [expr {$x0 + (($cursor - $x0 + $site_width - 1) / $site_width) * $site_width}]
      set free [expr {($lo - $start) / $site_width - $keep}]
      set x $start
      foreach entry $fill_masters {
        lassign $entry width master
        set sites [expr {$width / $site_width}]
        while {$free >= $sites} {
          set inst [odb::dbInst_create $block $master "DECAPFILL_$fill_count"]
          $inst setOrient [$row getOrient]
          $inst setLocation $x $y
          $inst setPlacementStatus PLACED
          incr fill_count
          set fill_area [expr {$fill_area + [master_area $master]}]
          set x [expr {$x + $width}]
          set free [expr {$free - $sites}]
        }
      }
    }
    set cursor $hi
    if {$cursor >= $x1} {
      break
    }
  }
}
global_connect
puts [format "decap fill: %d cells, %.0f um2 in the row gaps" $fill_count $fill_area]
