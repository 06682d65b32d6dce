# Scan chain stitching

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Place the cells once if the step left them unplaced
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  global_placement -skip_io -density $::env(PLACE_DENSITY)
}

# Trace a clock pin back to its port, through gates, buffers and inverters
# The result is the port and the edge that clocks the flop.
proc clock_root {net} {
  set edge rise
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $edge]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return [list [$net getName] $edge]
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
      return [list [$net getName] $edge]
    }
    if {[string match *_inv_* [[[$driver getInst] getMaster] getName]]} {
      set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
    }
    set net $next
  }
  return [list [$net getName] $edge]
}

proc output_net {block inst pin name} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

proc connect_input {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Collect the scan flops by clock domain
set scan_masters {}
foreach pair $::env(SCAN_FLOP_MAP) {
  lappend scan_masters [lindex [split $pair :] 1]
}
set domains [dict create]
set falling [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  lassign [clock_root [[$inst findITerm CLK] getNet]] root edge
  dict lappend domains $root $inst
  if {$edge eq "fall"} {
    dict set falling $inst 1
  }
}

# Order each domain along a serpentine of 40 um stripes
# Falling-edge flops lead their domain, because one behind a rising-edge
# flop of the same clock would take its bit in the same shift cycle.
set stripe [expr {40.0 * $dbu}]
set order {}
set domain_names [lsort -command {apply {{a b} {
  upvar 1 domains domains
  expr {[llength [dict get $domains $b]] - [llength [dict get $domains $a]]}
}}} [dict keys $domains]]
foreach root $domain_names {
  set keyed {}
  foreach inst [dict get $domains $root] {
    lassign [$inst getLocation] x y
    set band [expr {int($y / $stripe)}]
    set key [expr {$band % 2 ? -$x : $x}]
    set lead [expr {[dict exists $falling $inst] ? 0 : 1}]
    lappend keyed [list $band $key $inst $lead]
  }
  set sorted [lsort -integer -index 3 [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]]
  foreach item $sorted {
    lappend order [list [lindex $item 2] $root]
  }
  puts "scan: domain $root has [llength [dict get $domains $root]] flops"
}
puts "scan: [dict size $falling] falling-edge flops lead their domains"

# Pass the chains of hardened blocks through to their own output ports
# A scan input that feeds a block's scan_in[j] gets that block's scan_out[j].
set free_chains {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set block_pin NULL
  if {[$bterm getNet] ne "NULL"} {
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
        set block_pin $iterm
      }
    }
  }
  if {$block_pin eq "NULL"} {
    lappend free_chains $index
    continue
  }
  regexp {\[(\d+)\]} [[$block_pin getMTerm] getName] -> block_index
  set block_out [[$block_pin getInst] findITerm "scan_out\[$block_index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set old_net [$scan_out getNet]
  $scan_out disconnect
  if {$old_net ne "NULL"} {
    foreach iterm [$old_net getITerms] {
      if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  }
  $scan_out connect [output_net $block [$block_out getInst] [[$block_out getMTerm] getName] "scan_pass_$index"]
  puts "scan: scan_in\[$index\] runs through [[$block_pin getInst] getName] to scan_out\[$index\]"
}
set free_chains [lsort -integer $free_chains]

# Cut the order into chains of equal length
set chain_count [llength $free_chains]
set flop_count [llength $order]
if {$chain_count == 0} {
  utl::error FLW 920 "no free scan_in ports to stitch"
}
if {$flop_count > $chain_count * $::env(SCAN_MAX_LENGTH)} {
  utl::warn FLW 921 "$flop_count flops need more than $chain_count chains of $::env(SCAN_MAX_LENGTH)"
}

set tie_high NULL
set lockups 0
for {set position 0} {$position < $chain_count} {incr position} {
  set chain [lindex $free_chains $position]
  set first [expr {($position * $flop_count) / $chain_count}]
  set last [expr {(($position + 1) * $flop_count) / $chain_count - 1}]
  set members [lrange $order $first $last]

  # Keep a synchronizer's first stage off the chain end
  set end [expr {[llength $members] - 1}]
  for {set slot $end} {$slot > 0} {incr slot -1} {
    set name [[lindex $members $slot 0] getName]
    set is_first_stage 0
    foreach pattern $::env(SCAN_SYNC_FIRST_STAGE) {
      if {[string match $pattern $name]} {
        set is_first_stage 1
      }
    }
    if {!$is_first_stage} {
      break
    }
  }
  if {$slot != $end} {
    set tail [lindex $members $slot]
    set members [concat [lreplace $members $slot $slot] [list $tail]]
  }

  # Start at the chain's input port
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }

  # Link each flop to the next, with a lockup latch between clock domains
  set previous_root ""
  set previous_inst NULL
  foreach member $members {
    lassign $member inst root
    if {$previous_root ne "" && $root ne $previous_root} {
      if {$tie_high eq "NULL"} {
        set tie_inst [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] scan_tie_high]
        set tie_high [output_net $block $tie_inst L_HI scan_lockup_release]
      }
      set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] "scan_lockup_${chain}_$lockups"]
      lassign [$previous_inst getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      connect_input [$latch findITerm D] $net
      connect_input [$latch findITerm GATE_N] [[$previous_inst findITerm CLK] getNet]
      connect_input [$latch findITerm RESET_B] $tie_high
      set net [output_net $block $latch Q "scan_lockup_${chain}_${lockups}_q"]
      incr lockups
    }
    connect_input [$inst findITerm SCD] $net
    set net [output_net $block $inst Q "scan_chain_${chain}_[$inst getId]"]
    set previous_root $root
    set previous_inst $inst
  }

  # End at the chain's output port, dropping the RTL's tie
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$scan_out getNet]
  if {$old_net ne "NULL"} {
    $scan_out disconnect
    if {[llength [$old_net getBTerms]] == 0} {
      foreach iterm [$old_net getITerms] {
        if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      if {[llength [$old_net getITerms]] == 0} {
        odb::dbNet_destroy $old_net
      }
    }
  }
  $scan_out connect $net
  puts "scan: chain $chain has [llength $members] flops"
}
puts "scan: $flop_count flops on $chain_count chains with $lockups lockup latches"
