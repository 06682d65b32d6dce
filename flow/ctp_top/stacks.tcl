# Rail stacks under the TopMetal1 straps

# The grid joins each Metal1 rail to every TopMetal1 strap of its net by a
# stack of vias, whose landing pads on Metal3 and Metal5 take horizontal
# signal tracks in every routing cell under a strap. The spine band's
# horizontal tracks are what its global route runs short of, at the strap
# columns. The band's cells draw a tenth of the top's current, so each rail
# keeps the stack at every second strap of its net, the even rails at the
# even straps and the odd rails at the odd ones. No rail then runs more
# than two strap pitches (145.2 um) between stacks. The short rails in the
# channels between the partitions meet one strap of their net and keep it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_y0 [[$block getCoreArea] yMin]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band_top [[$block getCoreArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set band_top [expr {min($band_top, [[$inst getBBox] yMin])}]
  }
}
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set kept 0
set removed 0
puts [format "stacks: spine band below y %.2f um" [expr {double($band_top) / $dbu}]]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  # Gather the stacks' vias by strap column and rail row
  set boxes {}
  set columns {}
  set rows {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {[[$via getBottomLayer] getName] ni $signal_layers} {
        continue
      }
      # Strap column to the micron, rail by its row boundary
      set cx [expr {round(([$box xMin] + [$box xMax]) / 2.0 / $dbu)}]
      set cy [expr {round((([$box yMin] + [$box yMax]) / 2.0 - $core_y0) / $row_height)}]
      if {([$box yMin] + [$box yMax]) / 2 >= $band_top} {
        continue
      }
      lappend boxes [list $box $cx $cy]
      dict set columns $cx 1
      dict set rows $cy 1
    }
  }
  if {[llength $boxes] == 0} {
    utl::error FLW 960 "no rail stacks found on $net_name"
  }
  set column_index {}
  set index 0
  foreach cx [lsort -integer [dict keys $columns]] {
    dict set column_index $cx $index
    incr index
  }
  set row_index {}
  set index 0
  foreach cy [lsort -integer [dict keys $rows]] {
    dict set row_index $cy $index
    incr index
  }
  foreach item $boxes {
    lassign $item box cx cy
    if {([dict get $column_index $cx] + [dict get $row_index $cy]) % 2} {
      odb::dbSBox_destroy $box
      incr removed
    } else {
      incr kept
    }
  }
  puts [format "stacks: %s %d strap columns, %d rails" $net_name [dict size $columns] [dict size $rows]]
}
puts "stacks: kept $kept vias, removed $removed"
