# Outline from cell area

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]

# Map each flop to its scan twin
set scan_twin [dict create]
foreach pair $::env(SCAN_FLOP_MAP) {
  lassign [split $pair :] flop scan
  dict set scan_twin $flop $scan
}

# Sum the area with every flop at its scan twin's size
# Tie cells are left out, as the floorplan check leaves them out, because
# the floorplan's tie repair sets their number (one for each tied pin).
set tie_masters [list [lindex $::env(TIEHI_CELL_AND_PORT) 0] [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set cell_area 0.0
set macro_area 0.0
set flop_count 0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getName] in $tie_masters} {
    continue
  }
  if {[dict exists $scan_twin [$master getName]]} {
    set twin [$db findMaster [dict get $scan_twin [$master getName]]]
    set twin_area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    set scan_growth [expr {$scan_growth + $twin_area - $area}]
    set area $twin_area
    incr flop_count
  }
  set cell_area [expr {$cell_area + $area}]
}

# Size the core at the target utilization
# With a macro row, the row takes the full width and the cells fill a band
# below it at the target utilization.
set utilization [expr {$::env(OUTLINE_UTILIZATION) / 100.0}]
set core_width $::env(OUTLINE_CORE_WIDTH)
set row_reserve 0.0
set counted_area [expr {$cell_area + $macro_area}]
if {[info exists ::env(OUTLINE_MACRO_ROW)]} {
  set row_master [$db findMaster $::env(OUTLINE_MACRO_ROW)]
  set row_reserve [expr {ceil(double([$row_master getHeight]) / $dbu / $row_height) * $row_height}]
  set counted_area $cell_area
}
set core_area [expr {$counted_area / $utilization}]
if {[info exists ::env(OUTLINE_CORE_HEIGHT)]} {
  set core_height $::env(OUTLINE_CORE_HEIGHT)
} else {
  set core_height [expr {$row_reserve + ceil($core_area / $core_width / $row_height) * $row_height}]
}
lassign $::env(OUTLINE_MARGIN) margin_x margin_y
set core_x1 [expr {$margin_x + $core_width}]
set core_y1 [expr {$margin_y + $core_height}]
set die_x1 [expr {$core_x1 + $margin_x}]
set die_y1 [expr {$core_y1 + $margin_y}]

# Report the derivation
puts [format "outline: cells %.0f um2 (%d flops as scan, +%.0f um2), macros %.0f um2" \
  $cell_area $flop_count $scan_growth $macro_area]
puts [format "outline: core %.2f x %.2f um, %.1f%% of the area left to cells (target %s%%), aspect %.2f" \
  $core_width $core_height \
  [expr {100.0 * $counted_area / ($core_width * ($core_height - $row_reserve))}] \
  $::env(OUTLINE_UTILIZATION) [expr {max($core_width, $core_height) / min($core_width, $core_height)}]]
puts [format "outline: die %.2f x %.2f um" $die_x1 $die_y1]

set ::env(CORE_AREA) [list $margin_x $margin_y $core_x1 $core_y1]
set ::env(DIE_AREA) [list 0 0 $die_x1 $die_y1]
