# Partition macro placement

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

set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

proc snap_down {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

# Find the banks by master and instance path
# The path carries the macro number m = 2 * stack + bank.
set banks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(BANK_MASTER)} {
    continue
  }
  if {![regexp $::env(BANK_INDEX_REGEXP) [$inst getName] -> macro]} {
    utl::error FLW 901 "bank [$inst getName] carries no macro number"
  }
  dict set banks [expr {$macro / 2}][expr {$macro % 2}] $inst
}
if {[dict size $banks] != 4} {
  utl::error FLW 902 "found [dict size $banks] banks of $::env(BANK_MASTER), expected 4"
}

# Find the reorder buffer
set reorders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(REORDER_MASTER)} {
    lappend reorders $inst
  }
}
if {[llength $reorders] != 1} {
  utl::error FLW 903 "found [llength $reorders] macros of $::env(REORDER_MASTER), expected 1"
}
set reorder [lindex $reorders 0]

# Size the bank columns around the routing gap
set bank_master [$db findMaster $::env(BANK_MASTER)]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set center_x [expr {($core_x0 + $core_x1) / 2.0}]
set west_x [snap_down [expr {$center_x - $::env(BANK_GAP) / 2.0 - $bank_width}] $core_x0 $site_width]
set east_x [snap_down [expr {$west_x + $bank_width + $::env(BANK_GAP)}] $core_x0 $site_width]
if {$west_x < $core_x0} {
  utl::error FLW 904 "banks and gap are wider than the core"
}

# Read the pin edge of each macro from its view
# Orientation face_south puts the signal pins on the south edge, face_north
# on the north edge. Only R0 and MX are used, so the macros' Metal4 supply
# stripes stay north-south under the Metal5 straps.
proc pin_edge_orientations {master} {
  set sum 0.0
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set sum [expr {$sum + [$box yMin]}]
        incr count
      }
    }
  }
  if {$count == 0 || $sum / $count < [$master getHeight] / 2.0} {
    return [dict create face_south R0 face_north MX]
  }
  return [dict create face_south MX face_north R0]
}
set bank_orient [pin_edge_orientations $bank_master]

# Place stack 0 on the north edge, pins facing south
set north_y [snap_down [expr {$core_y1 - $bank_height}] $core_y0 $row_height]
set orient [dict get $bank_orient face_south]
place_macro -macro_name [[dict get $banks 00] getName] -location [list $west_x $north_y] -orientation $orient -exact
place_macro -macro_name [[dict get $banks 01] getName] -location [list $east_x $north_y] -orientation $orient -exact

# Place stack 1 below the band, pins facing north
set south_y [expr {$north_y - $::env(BAND_HEIGHT) - $bank_height}]
set south_y [snap_down $south_y $core_y0 $row_height]
set orient [dict get $bank_orient face_north]
place_macro -macro_name [[dict get $banks 10] getName] -location [list $west_x $south_y] -orientation $orient -exact
place_macro -macro_name [[dict get $banks 11] getName] -location [list $east_x $south_y] -orientation $orient -exact

# Place the reorder buffer in the south-east corner, pins facing north
# Its pins then face the FFT and the separation logic above it, and the
# output ports take the south edge west of it.
set reorder_master [$reorder getMaster]
set reorder_width [expr {double([$reorder_master getWidth]) / $dbu}]
set reorder_x [snap_down [expr {$east_x + $bank_width - $reorder_width}] $core_x0 $site_width]
set reorder_y [snap_down [expr {$core_y0 + $::env(REORDER_SOUTH_SPACE)}] $core_y0 $row_height]
set orient [dict get [pin_edge_orientations $reorder_master] face_north]
place_macro -macro_name [$reorder getName] -location [list $reorder_x $reorder_y] -orientation $orient -exact

# Fix the macros and keep cells off their edges
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
foreach inst [concat [dict values $banks] [list $reorder]] {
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

# Keep the capture registers of each macro at its pins
# A register fed from a data output, directly or through two gates, must sit
# in a strip along the macro's pin edge, and so must those gates: the read
# path leaves under 1.2 ns after the clock-to-output, and the placer does
# not see the detour round a macro.
proc capture_cells {inst} {
  set cells {}
  foreach iterm [$inst getITerms] {
    if {![string match *_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set nets [list [$iterm getNet]]
    for {set level 0} {$level < 3} {incr level} {
      set next_nets {}
      foreach net $nets {
        foreach load [$net getITerms] {
          set cell [$load getInst]
          if {$cell eq $inst || [$load isOutputSignal]} {
            continue
          }
          if {[$cell findITerm CLK] ne "NULL"} {
            if {[[$load getMTerm] getName] eq "D"} {
              lappend cells $cell
            }
            continue
          }
          lappend cells $cell
          foreach output [$cell getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next_nets [$output getNet]
            }
          }
        }
      }
      set nets $next_nets
    }
  }
  return [lsort -unique $cells]
}

set depth [expr {round($::env(CAPTURE_DEPTH) * $dbu)}]
foreach inst [concat [dict values $banks] [list $reorder]] {
  set box [$inst getBBox]
  if {[$inst getOrient] eq [dict get [pin_edge_orientations [$inst getMaster]] face_south]} {
    set y0 [expr {max([$box yMin] - $depth, [$core yMin])}]
    set y1 [$box yMin]
  } else {
    set y0 [$box yMax]
    set y1 [expr {min([$box yMax] + $depth, [$core yMax])}]
  }
  set cells [capture_cells $inst]
  set name "capture_[llength [$block getRegions]]"
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$box xMin] $y0 [$box xMax] $y1
  set group [odb::dbGroup_create $region $name]
  foreach cell $cells {
    $group addInst $cell
  }
  puts [format "capture: %d cells of %s kept within %.2f um of its pins" \
    [llength $cells] [$inst getName] $::env(CAPTURE_DEPTH)]
}
