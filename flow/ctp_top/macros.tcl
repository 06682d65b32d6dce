# Partition row placement

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]

# Find the partitions by master and order them by instance name
set parts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(PART_MASTER)} {
    lappend parts [list [$inst getName] $inst]
  }
}
if {[llength $parts] != 4} {
  utl::error FLW 905 "found [llength $parts] instances of $::env(PART_MASTER), expected 4"
}
set parts [lsort -dictionary -index 0 $parts]

# Place u_part0 to u_part3 west to east along the north edge, pins facing south
set master [$db findMaster $::env(PART_MASTER)]
set part_width [expr {double([$master getWidth]) / $dbu}]
set part_height [expr {double([$master getHeight]) / $dbu}]
set part_y [expr {$core_y0 + floor(($core_y1 - $part_height - $core_y0) / $row_height + 1e-6) * $row_height}]
set x $core_x0
foreach item $parts {
  place_macro -macro_name [lindex $item 0] -location [list $x $part_y] -orientation R0 -exact
  set x [expr {$x + $part_width + $::env(PART_CHANNEL)}]
}

# Fix the partitions and keep cells off their edges
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
foreach item $parts {
  set inst [lindex $item 1]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set x0 [expr {max([$box xMin] - $halo, [$core xMin])}]
  set y0 [expr {max([$box yMin] - $halo, [$core yMin])}]
  set x1 [expr {min([$box xMax] + $halo, [$core xMax])}]
  set y1 [expr {min([$box yMax] + $halo, [$core yMax])}]
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
  puts [format "macro %s %s at (%.2f, %.2f)" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# Keep cells out of the channels, which carry the supply straps
set channel_x [expr {$core_x0 + $part_width}]
for {set index 1} {$index < 4} {incr index} {
  odb::dbBlockage_create $block [expr {round($channel_x * $dbu)}] [expr {round($part_y * $dbu)}] \
    [expr {round(($channel_x + $::env(PART_CHANNEL)) * $dbu)}] [$core yMax]
  set channel_x [expr {$channel_x + $::env(PART_CHANNEL) + $part_width}]
}
