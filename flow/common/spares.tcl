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
set spare_count [expr {int(ceil($cell_count * $::env(SPARE_GROWTH) * $::env(SPARE_SHARE) / 100.0))}]
set group_size [llength $::env(SPARE_CELLS)]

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
proc seed_groups {flops reach} {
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
  return $centers
}

# Seed closer when the reach alone gives too few groups for the share
set seed_reach $reach
set centers [seed_groups $flops $seed_reach]
while {[llength $centers] * $group_size < $spare_count} {
  set seed_reach [expr {$seed_reach * 0.9}]
  set centers [seed_groups $flops $seed_reach]
}
set group_count [llength $centers]
puts [format "spares: %d cells, %d more planned after the tree and repair, need %d spares: %d groups of %d seeded %.0f um apart" \
  $cell_count [expr {int($cell_count * ($::env(SPARE_GROWTH) - 1))}] $spare_count $group_count $group_size \
  [expr {$seed_reach / $dbu}]]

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
# kept here, and the chains are cut again below.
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
# Even out the chains
# The stitcher cuts one serpentine order of the level's flops into chains
# of equal length before the spares exist, and the spares then join the
# chains near them, 0 to 15 to a chain. So the cuts are moved along that
# order, which runs on from each chain's last flop to the next chain's
# first, until every chain holds an equal share of the flops. A cut stays
# between two scan flops: never beside a lockup latch, never after a
# synchronizer's first stage, and never between two clock domains, where
# the chain would need a latch. The chain heads (the nets from the scan_in
# ports) and tails (the path into each scan_out port that carries nothing
# else) stay with their ports; only the links at the old and new cuts are
# rewired.
proc is_lockup {inst} {
  return [string match scan_lockup_* [$inst getName]]
}

proc chain_pin {inst} {
  return [$inst findITerm [expr {[is_lockup $inst] ? "D" : "SCD"}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]}]
}

# The next chain elements (scan flops or lockup latches) that a net feeds,
# through buffers and inverter pairs; an element behind an odd number of
# inverters is an error
proc is_inverter {inst} {
  return [string match sg13g2_inv_* [[$inst getMaster] getName]]
}

proc chain_next {net} {
  set found {}
  set pending [list [list $net 0]]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending item]
    lassign $item current parity
    if {$current eq "NULL" || [dict exists $seen $current]} {
      continue
    }
    dict set seen $current 1
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" || ([is_lockup $inst] && $pin eq "D")} {
        if {$parity} {
          utl::error FLW 949 "[$inst getName] takes its scan data inverted from [$net getName]"
        }
        lappend found $inst
      } elseif {[is_repeater $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} {
            lappend pending [list [$out getNet] [expr {$parity ^ [is_inverter $inst]}]]
          }
        }
      }
    }
  }
  return $found
}

# Whether a net reaches a port through buffers and inverter pairs
proc reaches_port {net name {parity 0} {depth 0}} {
  if {$net eq "NULL" || $depth > 8} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $name && !$parity} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_repeater $inst]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [reaches_port [$out getNet] $name \
              [expr {$parity ^ [is_inverter $inst]}] [expr {$depth + 1}]]} {
          return 1
        }
      }
    }
  }
  return 0
}

# The input that leads into a scan_out port: the port itself, or the input
# of the farthest repeater back whose output carries that path alone, with
# an even number of inverters between it and the port
proc tail_sink {bterm} {
  set sink $bterm
  set best $bterm
  set parity 0
  set net [$bterm getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set driver [net_driver $net]
    if {$loads != 1 || $driver eq "NULL" || ![is_repeater [$driver getInst]]} {
      break
    }
    set input NULL
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    set parity [expr {$parity ^ [is_inverter [$driver getInst]]}]
    set sink $input
    if {!$parity} {
      set best $sink
    }
    set net [$input getNet]
  }
  return $best
}

# Trace back a flop's clock to the port or net that roots it
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set next NULL
    foreach pin {CLK A} {
      set input [[$driver getInst] findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    if {$next eq "NULL"} {
      break
    }
    set net $next
  }
  return [$net getName]
}

# Connect an input or a port to a net, past any dont_touch on the way
proc reconnect {term net} {
  set old [$term getNet]
  if {$old eq $net} {
    return NULL
  }
  set held {}
  foreach item [list $old $net] {
    if {$item ne "NULL" && [$item isDoNotTouch]} {
      $item setDoNotTouch 0
      lappend held $item
    }
  }
  set inst NULL
  if {[string match *dbITerm* $term]} {
    set inst [$term getInst]
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
    } else {
      set inst NULL
    }
  }
  $term disconnect
  $term connect $net
  foreach item $held {
    $item setDoNotTouch 1
  }
  if {$inst ne "NULL"} {
    $inst setDoNotTouch 1
  }
  return $old
}

# The level's own chains, in the order that the stitcher cut them
set chain_ports {}
dict for {index length} $chain_length {
  if {$length > 0} {
    lappend chain_ports $index
  }
}
set chain_ports [lsort -integer $chain_ports]
set sequence {}
set heads {}
set sinks {}
set before [dict create]
foreach index $chain_ports {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set previous ""
  set first 1
  while 1 {
    set next [chain_next $net]
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1} {
      utl::error FLW 944 "scan chain scan_in\[$index\] forks at [$net getName]"
    }
    set inst [lindex $next 0]
    if {$first} {
      lappend heads [[chain_pin $inst] getNet]
      set first 0
    } else {
      dict set before $inst $previous
    }
    lappend sequence $inst
    set previous $inst
    set net [[$inst findITerm Q] getNet]
  }
  set bterm [$block findBTerm "scan_out\[$index\]"]
  if {$previous eq "" || ![reaches_port $net "scan_out\[$index\]"]} {
    utl::error FLW 945 "scan chain scan_in\[$index\] does not end at scan_out\[$index\]"
  }
  lappend sinks [tail_sink $bterm]
}

# Place each cut after the flop nearest to an equal share
set flop_total 0
set count_at {}
foreach inst $sequence {
  if {![is_lockup $inst]} {
    incr flop_total
  }
  lappend count_at $flop_total
}
proc cut_allowed {sequence position} {
  set last [lindex $sequence $position]
  set next [lindex $sequence [expr {$position + 1}]]
  if {[is_lockup $last] || [is_lockup $next]} {
    return 0
  }
  foreach pattern $::env(SCAN_SYNC_FIRST_STAGE) {
    if {[string match $pattern [$last getName]]} {
      return 0
    }
  }
  return [expr {[clock_root $last] eq [clock_root $next]}]
}
set chain_total [llength $chain_ports]
set cuts {}
set start 0
for {set piece 1} {$piece < $chain_total} {incr piece} {
  set goal [expr {int(round(double($piece) * $flop_total / $chain_total))}]
  set best -1
  for {set position $start} {$position < [llength $sequence] - 1} {incr position} {
    if {[lindex $count_at $position] > $goal + 20} {
      break
    }
    if {![cut_allowed $sequence $position]} {
      continue
    }
    if {$best < 0 || abs([lindex $count_at $position] - $goal) < abs([lindex $count_at $best] - $goal)} {
      set best $position
    }
  }
  if {$best < 0} {
    utl::error FLW 946 "no place for the cut before scan chain [lindex $chain_ports $piece]"
  }
  lappend cuts $best
  set start [expr {$best + 1}]
}
lappend cuts [expr {[llength $sequence] - 1}]

# Rewire the links that changed
set touched {}
set moved 0
set first_position 0
for {set piece 0} {$piece < $chain_total} {incr piece} {
  set last_position [lindex $cuts $piece]
  for {set position $first_position} {$position <= $last_position} {incr position} {
    set inst [lindex $sequence $position]
    if {$position == $first_position} {
      set net [lindex $heads $piece]
    } else {
      set previous [lindex $sequence [expr {$position - 1}]]
      if {[dict exists $before $inst] && [dict get $before $inst] eq $previous} {
        continue
      }
      set net [[$previous findITerm Q] getNet]
    }
    set old [reconnect [chain_pin $inst] $net]
    if {$old ne "NULL"} {
      lappend touched [$old getName]
      incr moved
    }
  }
  set tail_net [[[lindex $sequence $last_position] findITerm Q] getNet]
  set old [reconnect [lindex $sinks $piece] $tail_net]
  if {$old ne "NULL"} {
    lappend touched [$old getName]
    incr moved
  }
  set first_position [expr {$last_position + 1}]
}

# Take out the repeaters that carried a moved link alone
set removed 0
while {[llength $touched] > 0} {
  set touched [lassign $touched name]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  set driver [net_driver $net]
  if {$loads > 0 || $driver eq "NULL" || ![is_repeater [$driver getInst]]} {
    continue
  }
  set inst [$driver getInst]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend touched [[$iterm getNet] getName]
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
}

# Trace the chains again
set lengths {}
foreach index $chain_ports {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  while 1 {
    set next [chain_next $net]
    if {[llength $next] != 1} {
      break
    }
    set inst [lindex $next 0]
    if {![is_lockup $inst]} {
      incr length
    }
    set net [[$inst findITerm Q] getNet]
  }
  if {[llength [chain_next $net]] > 0 || ![reaches_port $net "scan_out\[$index\]"]} {
    utl::error FLW 947 "scan chain scan_in\[$index\] is broken after the new cuts"
  }
  dict set chain_length $index $length
  lappend lengths $length
}
set lengths [lsort -integer $lengths]
if {[::tcl::mathop::+ {*}$lengths] != $flop_total} {
  utl::error FLW 948 "the chains hold [::tcl::mathop::+ {*}$lengths] flops after the new cuts, not $flop_total"
}
puts "spares: chains cut again, $moved links moved, $removed repeaters taken out, $chain_total chains of [lindex $lengths 0] to [lindex $lengths end] flops"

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
set kinds [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_\d+_\d+$} [$inst getName]]} {
    continue
  }
  dict incr kinds [[$inst getMaster] getName]
  if {[$inst findITerm CLK] ne "NULL"} {
    incr spare_flops
  }
}
puts "spares: by kind [join [lmap {kind count} $kinds {format %s=%d $kind $count}] {, }]"
puts [format "spares: %d spare cells in %d groups (%.2f%% of %d), %d of them scan flops, farthest flop %.1f um from a group" \
  $created $group_count [expr {100.0 * $created / $cell_count}] $cell_count $spare_flops [expr {$farthest / $dbu}]]
if {$farthest > $limit} {
  utl::error FLW 940 "a flop is more than $::env(SPARE_LIMIT) um from a spare group"
}
