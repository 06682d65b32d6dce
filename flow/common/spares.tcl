# Spare cell groups

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set reach [expr {$::env(SPARE_REACH) * $dbu}]

# Count the level's cells and its flops
set cell_count 0
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
    continue
  }
  incr cell_count
  if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"} {
    lappend flops $inst
  }
}
set spare_count [expr {int(ceil($cell_count * $::env(SPARE_SHARE) / 100.0))}]

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nearest_group {point centers} {
  lassign $point x y
  set best -1
  foreach center $centers {
    lassign $center cx cy
    set distance [expr {hypot($x - $cx, $y - $cy)}]
    if {$best < 0 || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# Seed one group on each flop that no earlier group reaches
# The flops are taken band by band, so the groups come out roughly on a
# grid and always stand where cells can be placed. SPARE_REACH is kept
# below the limit because legalization moves the groups a little.
set ordered {}
foreach flop $flops {
  lassign [inst_center $flop] x y
  lappend ordered [list [expr {int($y / $reach)}] $x $y]
}
set ordered [lsort -integer -index 1 [lsort -integer -index 0 $ordered]]
set centers {}
foreach item $ordered {
  lassign $item band x y
  set distance [nearest_group [list $x $y] $centers]
  if {$distance < 0 || $distance > $reach} {
    lappend centers [list $x $y]
  }
}
set group_count [llength $centers]
set group_size [expr {max(int(ceil(double($spare_count) / $group_count)), 2)}]
puts [format "spares: %d cells need %d spares, %d groups of %d within %.0f um of every flop" \
  $cell_count $spare_count $group_count $group_size $::env(SPARE_REACH)]

# Find the fence region, if any, that holds a point
# The capture strips at the macro pins are regions, so a group seeded on a
# capture register must join the strip's group to stay there.
proc region_group {block x y} {
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        return $group
      }
    }
  }
  return NULL
}

# Build one group with its own tie cells around a point
proc build_group {group x y size} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set kinds $::env(SPARE_CELLS)
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set tie_low [odb::dbInst_create $block [$db findMaster sg13g2_tielo] "spare_${group}_tie_low"]
  set low [odb::dbNet_create $block "spare_${group}_low"]
  [$tie_low findITerm L_LO] connect $low
  set tie_high [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] "spare_${group}_tie_high"]
  set high [odb::dbNet_create $block "spare_${group}_high"]
  [$tie_high findITerm L_HI] connect $high
  set members [list $tie_low $tie_high]
  set clock_net [[$block findBTerm $::env(SPARE_CLOCK)] getNet]

  for {set index 0} {$index < $size} {incr index} {
    set master [$db findMaster [lindex $kinds [expr {$index % [llength $kinds]}]]]
    set inst [odb::dbInst_create $block $master "spare_${group}_$index"]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      switch -- [$mterm getName] {
        CLK {$iterm connect $clock_net}
        RESET_B {$iterm connect $high}
        default {$iterm connect $low}
      }
    }
    lappend members $inst
  }

  # Stack the group in a few rows around the point, and keep the gates and
  # ties as built. The flops stay free, because a flop under dont_touch
  # would stop the clock tree builder, which must reach it like every
  # other register.
  set fence [region_group $block $x $y]
  set offset 0
  foreach inst $members {
    set row [expr {$offset % 4}]
    set column [expr {$offset / 4}]
    $inst setLocation [expr {$x + $column * 12 * $dbu - 24 * $dbu}] [expr {$y + ($row - 2) * $row_height}]
    $inst setPlacementStatus PLACED
    if {[$inst findITerm CLK] eq "NULL"} {
      $inst setDoNotTouch 1
    }
    if {$fence ne "NULL"} {
      $fence addInst $inst
    }
    incr offset
  }
}

# Find the middle of each group as legalized
proc group_centers {count size} {
  set block [ord::get_db_block]
  set centers {}
  for {set group 0} {$group < $count} {incr group} {
    set sum_x 0
    set sum_y 0
    for {set index 0} {$index < $size} {incr index} {
      lassign [inst_center [$block findInst "spare_${group}_$index"]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    lappend centers [list [expr {$sum_x / $size}] [expr {$sum_y / $size}]]
  }
  return $centers
}

for {set group 0} {$group < $group_count} {incr group} {
  build_group $group {*}[lindex $centers $group] $group_size
}
global_connect
detailed_placement

# Add a group on any flop that legalization left out of reach
set limit [expr {$::env(SPARE_LIMIT) * $dbu}]
for {set round 0} {$round < 3} {incr round} {
  set centers [group_centers $group_count $group_size]
  set missed {}
  foreach flop $flops {
    set point [inst_center $flop]
    if {[nearest_group $point [concat $centers $missed]] > $limit - 10 * $dbu} {
      lappend missed $point
    }
  }
  if {![llength $missed]} {
    break
  }
  foreach point $missed {
    build_group $group_count {*}$point $group_size
    incr group_count
  }
  puts "spares: [llength $missed] more groups for flops that legalization left out of reach"
  global_connect
  detailed_placement
}
check_placement

# Put each spare flop on the scan chain of its nearest flop
# A spare flop off the chains could not be shifted or tested. It goes in
# ahead of the nearest flop on the same clock net whose chain is still
# shorter than SCAN_MAX_LENGTH, and its scan enable joins that of the nearest
# such flop whose scan enable net has room under Liberty's fanout of 8. The
# stitcher cuts its chains without counting the spares, so the chain limit is
# kept here.
proc input_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# The scan data inputs that a net feeds, through the buffers and inverter
# pairs that repair put in and through lockup latches
proc scan_loads {net} {
  set loads {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    if {[dict exists $seen $current]} {
      continue
    }
    dict set seen $current 1
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend loads $inst
      } elseif {[string match sg13g2_dllrq_* [[$inst getMaster] getName]]} {
        # a lockup latch between clock domains passes the chain on
        set out [$inst findITerm Q]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend pending [$out getNet]
        }
      } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set out [$inst findITerm X]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend pending [$out getNet]
        }
      } elseif {[string match sg13g2_inv_* [[$inst getMaster] getName]]} {
        # repair splits a flop's output with pairs of inverters
        set out [$inst findITerm Y]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend pending [$out getNet]
        }
      }
    }
  }
  return $loads
}

# Each chain's flops, traced from its scan_in port
set chain_of [dict create]
set chain_length [dict create]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set length 0
  set loads [scan_loads [$bterm getNet]]
  while {[llength $loads] == 1} {
    set flop [lindex $loads 0]
    if {[dict exists $chain_of $flop]} {
      utl::error FLW 942 "scan chain scan_in\[$index\] meets [$flop getName] twice"
    }
    dict set chain_of $flop $index
    incr length
    set q [$flop findITerm Q]
    if {$q eq "NULL" || [$q getNet] eq "NULL"} {
      break
    }
    set loads [scan_loads [$q getNet]]
  }
  if {[llength $loads] > 1} {
    utl::error FLW 943 "scan chain scan_in\[$index\] forks after $length flops"
  }
  dict set chain_length $index $length
}
puts "spares: [dict size $chain_length] chains traced, [dict size $chain_of] flops on them"

set clock_net [[$block findBTerm $::env(SPARE_CLOCK)] getNet]
set chained {}
foreach flop $flops {
  set scan_data [$flop findITerm SCD]
  set scan_enable [$flop findITerm SCE]
  if {$scan_data eq "NULL" || [$scan_data getNet] eq "NULL" || [$scan_enable getNet] eq "NULL"} {
    continue
  }
  if {[[$flop findITerm CLK] getNet] eq $clock_net} {
    lappend chained [list $flop {*}[inst_center $flop]]
  }
}
set stitched 0
foreach spare [$block getInsts] {
  if {![string match spare_* [$spare getName]] || [$spare findITerm SCD] eq "NULL"} {
    continue
  }
  lassign [inst_center $spare] x y
  set ranked {}
  foreach item $chained {
    lassign $item flop fx fy
    lappend ranked [list [expr {hypot($x - $fx, $y - $fy)}] $flop]
  }
  set next NULL
  foreach item [lsort -real -index 0 $ranked] {
    set candidate [lindex $item 1]
    if {![dict exists $chain_of $candidate]} {
      continue
    }
    set chain [dict get $chain_of $candidate]
    if {[dict get $chain_length $chain] >= $::env(SCAN_MAX_LENGTH)} {
      continue
    }
    if {[input_count [[$candidate findITerm SCE] getNet]] < 8} {
      set next $candidate
      break
    }
  }
  if {$next eq "NULL"} {
    utl::warn FLW 941 "no scan flop on $::env(SPARE_CLOCK) takes [$spare getName] into its chain"
    continue
  }
  set chain_net [[$next findITerm SCD] getNet]
  [$next findITerm SCD] disconnect
  [$spare findITerm SCD] disconnect
  [$spare findITerm SCD] connect $chain_net
  set spare_out [odb::dbNet_create $block "[$spare getName]_scan"]
  [$spare findITerm Q] connect $spare_out
  [$next findITerm SCD] connect $spare_out
  [$spare findITerm SCE] disconnect
  [$spare findITerm SCE] connect [[$next findITerm SCE] getNet]
  dict set chain_of $spare $chain
  dict incr chain_length $chain
  incr stitched
}
set longest 0
dict for {chain length} $chain_length {
  set longest [expr {max($longest, $length)}]
}
puts "spares: $stitched spare flops stitched into the scan chains, longest chain $longest flops"

# Report the reach after legalization
set centers [group_centers $group_count $group_size]
set farthest 0
foreach flop $flops {
  set farthest [expr {max($farthest, [nearest_group [inst_center $flop] $centers])}]
}
set created [expr {$group_count * $group_size}]
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    incr spare_flops
  }
}
puts [format "spares: %d spare cells in %d groups (%.2f%% of %d), %d of them scan flops, farthest flop %.1f um from a group" \
  $created $group_count [expr {100.0 * $created / $cell_count}] $cell_count $spare_flops [expr {$farthest / $dbu}]]
if {$farthest > $limit} {
  utl::error FLW 940 "a flop is more than $::env(SPARE_LIMIT) um from a spare group"
}
