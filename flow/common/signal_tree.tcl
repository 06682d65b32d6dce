# Scan enable and reset trees

set block [ord::get_db_block]
set db [ord::get_db]

# Tell buffers and inverters apart by their Liberty function
proc repeater_kind {master_name} {
  global signal_tree_kinds
  if {![info exists signal_tree_kinds($master_name)]} {
    set kind none
    set cell [lindex [get_lib_cells -quiet */$master_name] 0]
    if {$cell ne ""} {
      if {[get_property $cell is_buffer]} {
        set kind buffer
      } elseif {[get_property $cell is_inverter]} {
        set kind inverter
      }
    }
    set signal_tree_kinds($master_name) $kind
  }
  return $signal_tree_kinds($master_name)
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Walk back from a pin through buffers and inverters to the net of the
# first other driver or input port
proc root_net {net} {
  while {1} {
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {[repeater_kind [[$inst getMaster] getName]] eq "none"} {
      return $net
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL"} {
      return [$driver getNet]
    }
  }
}

# Collect the loads behind the buffers and inverters of a net, with their
# polarity, and the repeaters and nets passed on the way
proc collect_loads {net inverted loads_name repeaters_name nets_name} {
  upvar 1 $loads_name loads $repeaters_name repeaters $nets_name nets
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set kind [repeater_kind [[$inst getMaster] getName]]
    if {$kind eq "none"} {
      lappend loads [list $iterm $inverted]
      continue
    }
    lappend repeaters $inst
    set output [output_iterm $inst]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    lappend nets [$output getNet]
    set next [expr {$kind eq "inverter" ? !$inverted : $inverted}]
    collect_loads [$output getNet] $next loads repeaters nets
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      utl::error FLW 951 "[$net getName] reaches output port [$bterm getName], which the tree cannot rebuild"
    }
  }
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# Cut a set of nodes {x y pin} into a number of clusters of nearly equal
# size, halving along the wider side of their bounding box each time
proc split_nodes {nodes count} {
  if {$count <= 1} {
    return [list $nodes]
  }
  set xs {}
  set ys {}
  foreach node $nodes {
    lappend xs [lindex $node 0]
    lappend ys [lindex $node 1]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $nodes]
  set left_count [expr {$count / 2}]
  set cut [expr {([llength $nodes] * $left_count) / $count}]
  return [concat [split_nodes [lrange $sorted 0 [expr {$cut - 1}]] $left_count] \
    [split_nodes [lrange $sorted $cut end] [expr {$count - $left_count}]]]
}

# Find the node nearest to the middle of a cluster
proc cluster_center {nodes} {
  set sum_x 0.0
  set sum_y 0.0
  foreach node $nodes {
    set sum_x [expr {$sum_x + [lindex $node 0]}]
    set sum_y [expr {$sum_y + [lindex $node 1]}]
  }
  set middle_x [expr {$sum_x / [llength $nodes]}]
  set middle_y [expr {$sum_y / [llength $nodes]}]
  set best -1
  foreach node $nodes {
    set distance [expr {hypot([lindex $node 0] - $middle_x, [lindex $node 1] - $middle_y)}]
    if {$best < 0 || $distance < $best} {
      set best $distance
      set center [lrange $node 0 1]
    }
  }
  return $center
}

# Create a cell centred on a point inside the core
proc place_cell {master_name name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 952 "no cell $master_name for the signal trees"
  }
  set core [$block getCoreArea]
  set x [expr {min(max(int($x - [$master getWidth] / 2), [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(int($y - [$master getHeight] / 2), [$core yMin]), [$core yMax] - [$master getHeight])}]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Drive a set of nodes from a new cell, and return the cell's input node
# Each new net takes its cell's name with _net added, because a parasitics
# file names nets and instances in one map, and a reader that finds an
# instance of the same name loses the net's parasitics.
# A branch longer than the repeat length gets buffers along it, because a
# long wire ahead of reset pins picks up enough from its neighbours to flip
# them.
proc drive_nodes {master_name repeater_master name x y nodes tree_name} {
  upvar 1 $tree_name tree
  set block [ord::get_db_block]
  set step [expr {$::env(SIGNAL_TREE_REPEAT_LENGTH) * [$block getDbUnitsPerMicron]}]
  set inst [place_cell $master_name $name $x $y]
  set net [odb::dbNet_create $block ${name}_net]
  [output_iterm $inst] connect $net
  lappend tree(buffers) $inst
  lappend tree(nets) $net
  set repeat 0
  foreach node $nodes {
    lassign $node node_x node_y pin
    set count [expr {int(hypot($node_x - $x, $node_y - $y) / $step)}]
    for {set index $count} {$index > 0} {incr index -1} {
      set share [expr {double($index) / ($count + 1)}]
      set repeater_name "${name}_repeat_$repeat"
      set repeater [place_cell $repeater_master $repeater_name \
        [expr {$x + ($node_x - $x) * $share}] [expr {$y + ($node_y - $y) * $share}]]
      set repeater_net [odb::dbNet_create $block ${repeater_name}_net]
      [output_iterm $repeater] connect $repeater_net
      $pin connect $repeater_net
      lappend tree(buffers) $repeater
      lappend tree(nets) $repeater_net
      foreach iterm [$repeater getITerms] {
        if {[$iterm isInputSignal]} {
          set pin $iterm
        }
      }
      incr repeat
    }
    $pin connect $net
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input $iterm
    }
  }
  return [list {*}[pin_location $input] $input]
}

proc level_setting {values level} {
  return [lindex $values [expr {min($level, [llength $values] - 1)}]]
}

# Drive a set of nodes from one level of cells, a cluster of at most
# fanout nodes each, and return the cells' input nodes
proc build_level {prefix nodes fanout master repeater_master tree_name} {
  upvar 1 $tree_name tree
  set count [expr {([llength $nodes] + $fanout - 1) / $fanout}]
  set next {}
  set index 0
  foreach cluster [split_nodes $nodes $count] {
    lappend next [drive_nodes $master $repeater_master "${prefix}_$index" {*}[cluster_center $cluster] $cluster tree]
    incr index
  }
  return $next
}

# Find the trees: the listed ports, and every driver of the listed pins
set fanouts $::env(SIGNAL_TREE_FANOUT)
set masters $::env(SIGNAL_TREE_BUFFERS)
set roots {}
foreach port $::env(SIGNAL_TREE_PORTS) {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 953 "no net on port $port for a signal tree"
  }
  lappend roots [list $port [$bterm getNet]]
}
set root_names {}
foreach inst [$block getInsts] {
  foreach pin $::env(SIGNAL_TREE_PINS) {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [root_net [$iterm getNet]]
    if {[dict exists $root_names [$net getName]]} {
      continue
    }
    dict set root_names [$net getName] $pin
    set driver [driver_iterm $net]
    if {$driver ne "NULL"} {
      set name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    } else {
      set name [[lindex [$net getBTerms] 0] getName]
    }
    if {$name ni $::env(SIGNAL_TREE_PORTS)} {
      lappend roots [list $name $net]
    }
  }
}

set built {}
set tree_count 0
foreach root $roots {
  lassign $root root_name root_net

  # Gather the loads and strip the buffers that synthesis and placement left
  set loads {}
  set repeaters {}
  set old_nets {}
  collect_loads $root_net 0 loads repeaters old_nets
  if {[llength $loads] <= [level_setting $fanouts 0]} {
    continue
  }
  foreach load $loads {
    [lindex $load 0] disconnect
  }
  foreach inst $repeaters {
    odb::dbInst_destroy $inst
  }
  foreach net $old_nets {
    odb::dbNet_destroy $net
  }

  # Name the tree after its port, or after the pin that it feeds
  if {[$block findBTerm $root_name] ne "NULL"} {
    set prefix "${root_name}_tree"
  } else {
    set prefix "[string tolower [dict get $root_names [$root_net getName]]]_tree$tree_count"
  }
  incr tree_count
  array unset tree
  set tree(buffers) {}
  set tree(nets) {}

  # Split the loads by polarity
  set true_nodes {}
  set inverted_nodes {}
  foreach load $loads {
    lassign $load iterm inverted
    set node [list {*}[pin_location $iterm] $iterm]
    if {$inverted} {
      lappend inverted_nodes $node
    } else {
      lappend true_nodes $node
    }
  }

  # Drive the leaves, the inverted loads by inverters of their own
  set fanout [level_setting $fanouts 0]
  set nodes {}
  if {[llength $true_nodes]} {
    set nodes [build_level "${prefix}_0" $true_nodes $fanout [level_setting $masters 0] [level_setting $masters 0] tree]
  }
  set tree(levels) [list [llength $nodes]]
  if {[llength $inverted_nodes]} {
    set inverted_leaves [build_level "${prefix}_inverted_0" $inverted_nodes $fanout $::env(SIGNAL_TREE_INVERTER) \
      [level_setting $masters 0] tree]
    lappend nodes {*}$inverted_leaves
    set tree(levels) [list "[llength $nodes] ([llength $inverted_leaves] inverting)"]
  }
  set tree(leaves) $tree(nets)

  # Add levels until one root buffer beside the driver can drive them all
  set level 1
  while {[llength $nodes] > [level_setting $fanouts $level]} {
    set master [level_setting $masters $level]
    set nodes [build_level "${prefix}_$level" $nodes [level_setting $fanouts $level] $master $master tree]
    lappend tree(levels) [llength $nodes]
    incr level
  }
  set driver [driver_iterm $root_net]
  if {$driver ne "NULL"} {
    set driver_point [pin_location $driver]
  } else {
    set box [[lindex [$root_net getBTerms] 0] getBBox]
    set driver_point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lassign [drive_nodes $::env(SIGNAL_TREE_ROOT) $::env(SIGNAL_TREE_ROOT) "${prefix}_root" {*}$driver_point $nodes tree] \
    x y input
  $input connect $root_net
  lappend tree(nets) $root_net
  lappend tree(levels) 1

  # Check that every load is reached again, with its own polarity
  set rebuilt {}
  set new_repeaters {}
  set new_nets {}
  collect_loads $root_net 0 rebuilt new_repeaters new_nets
  if {[lsort $rebuilt] ne [lsort $loads]} {
    utl::error FLW 955 "the tree of $root_name does not reach its loads as before"
  }

  # Keep the tree as built. The leaves of the listed trees stay open, so
  # that the spare flops' scan enables can join them at the clock tree step.
  foreach inst $tree(buffers) {
    $inst setDoNotTouch 1
  }
  foreach net $tree(nets) {
    if {$root_name ni $::env(SIGNAL_TREE_OPEN_LEAVES) || $net ni $tree(leaves)} {
      $net setDoNotTouch 1
    }
  }
  lappend built [list $root_name [$root_net getName] [llength $loads] [llength $inverted_nodes] [lreverse $tree(levels)] \
    [lmap net $tree(nets) {$net getName}] [llength $repeaters] [llength $tree(buffers)]]
}

# Time each tree from its root with the placement's wire estimate
# A port held by case analysis is freed for the measurement and held
# again afterwards.
proc worst_of {pin kind} {
  return [expr {max([get_property $pin ${kind}_rise], [get_property $pin ${kind}_fall])}]
}

estimate_parasitics -placement
set clock [lindex [all_clocks] 0]
set misses 0
foreach item $built {
  lassign $item root_name root_net load_count inverted_count levels nets old_count cell_count
  set port [get_ports -quiet $root_name]
  set held ""
  if {$port ne ""} {
    set held [sta::pin_case_logic_value [sta::get_port_pin $port]]
    if {$held in {0 1}} {
      unset_case_analysis $port
      set_input_delay 0 -clock $clock $port
    } else {
      set held ""
    }
    set root_arrival [worst_of $port arrival_max]
  } else {
    foreach pin [get_pins -of_objects [get_nets $root_net]] {
      if {[get_property $pin direction] eq "output"} {
        set root_arrival [worst_of $pin arrival_max]
      }
    }
  }
  set worst_arrival 0
  set worst_slew 0
  set worst_pin ""
  set slew_pin ""
  foreach net $nets {
    foreach pin [get_pins -of_objects [get_nets $net]] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set arrival [expr {[worst_of $pin arrival_max] - $root_arrival}]
      if {$arrival > $worst_arrival} {
        set worst_arrival $arrival
        set worst_pin [get_full_name $pin]
      }
      set slew [get_property $pin slew_max]
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set slew_pin [get_full_name $pin]
      }
    }
  }

  # Check the electrical limits, which no later repair may mend on these nets
  sta::redirect_string_begin
  foreach net $nets {
    report_check_types -max_slew -max_capacitance -max_fanout -violators -net [get_nets $net]
  }
  set violations [string trim [sta::redirect_string_end]]
  if {$held ne ""} {
    unset_input_delay -clock $clock $port
    set_case_analysis $held $port
  }

  puts [format "signal_tree: %s: %d loads (%d inverted), %d repeaters before, %d levels, cells by level from the root: %s, %d cells with the repeaters of long branches" \
    $root_name $load_count $inverted_count $old_count [llength $levels] [join $levels ", "] $cell_count]
  puts [format "signal_tree: %s: worst arrival %.3f ns after the root at %s" $root_name $worst_arrival $worst_pin]
  puts [format "signal_tree: %s: worst slew %.3f ns at %s" $root_name $worst_slew $slew_pin]
  if {$violations ne ""} {
    puts $violations
    incr misses
  }
}
if {$misses} {
  utl::error FLW 954 "$misses signal trees miss Liberty's slew, capacitance or fanout limit"
}
puts "signal_tree: [llength $built] trees built"
