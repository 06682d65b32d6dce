# Redundant supply vias under the Metal5 straps

# Where a rail's via stack rises under a Metal5 strap of its own net, both
# grids put a TopVia1 array on the same crossing, and the two arrays break
# the cut spacing rule. The strap's array alone joins Metal5 to TopMetal1
# there, so the smaller array of the rail stack is removed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round(1.0 * $dbu)}]

proc cut_layer_vias {net layer_name} {
  set found {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      set layers {}
      foreach via_box [$via getBoxes] {
        set layer [$via_box getTechLayer]
        if {$layer ne "NULL"} {
          lappend layers [$layer getName]
        }
      }
      if {$layer_name in $layers} {
        lappend found $box
      }
    }
  }
  return $found
}

set removed 0
foreach net_name {VDD VSS} {
  set vias [cut_layer_vias [$block findNet $net_name] TopVia1]
  set doomed {}
  foreach small $vias {
    set small_area [expr {double([$small getDX]) * [$small getDY]}]
    foreach large $vias {
      if {$large eq $small || double([$large getDX]) * [$large getDY] <= $small_area} {
        continue
      }
      if {[$small xMax] + $reach > [$large xMin] && [$small xMin] - $reach < [$large xMax]
          && [$small yMax] + $reach > [$large yMin] && [$small yMin] - $reach < [$large yMax]} {
        lappend doomed $small
        break
      }
    }
  }
  foreach box $doomed {
    odb::dbSBox_destroy $box
    incr removed
  }
}
puts "pdn: removed $removed TopVia1 arrays of rail stacks under Metal5 straps"

source [file join [file dirname [info script]] .. common pdn_check.tcl]
