# Electrical repair on the routed wires

# Time the routed wires
# The detailed router's detours can take a net over a slew or load limit
# that global routing met (the enables of the banks in the band reached
# twice the SRAM pins' slew limit), so the limits are checked again on the
# extracted wires before the filler cells go in.
source [file join [file dirname [info script]] extract_routed.tcl]
extract_routed
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Note each net's pins and each cell's master and place
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

# One round: repair, legalize the new and resized cells, and route again
# every net whose pins changed or moved. The repairs are a script run at
# the global level.
proc eco_round {repairs} {
  set block [ord::get_db_block]
  set pins_before [dict create]
  foreach net [$block getNets] {
    dict set pins_before [$net getName] [net_pins $net]
  }
  set cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  global_route -start_incremental
  uplevel #0 $repairs

  # Make room in the decap fill of the row gaps for the new and resized cells:
  # the fill cells within ECO_FILL_REACH of them are taken out, and plain
  # filler cells close the gaps after routing.
  set new_cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]
        || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
      lappend new_cells [$inst getBBox]
    }
  }
  set reach [expr {round($::env(ECO_FILL_REACH) * [$block getDbUnitsPerMicron])}]
  set fill_out [dict create]
  if {[llength $new_cells] > 0} {
    foreach inst [$block getInsts] {
      if {![string match DECAPFILL_* [$inst getName]]} {
        continue
      }
      set box [$inst getBBox]
      foreach cell $new_cells {
        if {[$box xMax] > [$cell xMin] - $reach && [$box xMin] < [$cell xMax] + $reach
            && [$box yMax] > [$cell yMin] - $reach && [$box yMin] < [$cell yMax] + $reach} {
          dict set fill_out [$inst getName] $inst
          break
        }
      }
    }
  }
  dict for {name inst} $fill_out {
    odb::dbInst_destroy $inst
  }
  set fill_removed [dict size $fill_out]
  puts "eco: [llength $new_cells] new or resized cells, $fill_removed decap fill cells taken out beside them"

  # Legalize the new and resized cells alone
  # The repairs resize cells in place, so the cells are locked only around
  # the legalization: a locked cell is not resized, and the setup repair on
  # the routed top then changed nothing on a path 0.44 ns short.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
        && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Take the wires off every net whose pins changed or moved
  set touched 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
    if {!$changed} {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set now [list [[$inst getMaster] getName] [$inst getLocation]]
        if {![dict exists $cells_before [$inst getName]] || [dict get $cells_before [$inst getName]] ne $now} {
          set changed 1
          break
        }
      }
    }
    if {$changed} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr touched
    }
  }
  global_route -end_incremental
  puts "eco: $touched nets routed again after the electrical repair"

  # Route the touched nets in detail
  if {$touched > 0} {
    detailed_route {*}$::all_args
    extract_routed
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
}

# Buffer and resize the nets that break a limit, then repair setup and hold
# where the level or the mode asks for it. The margins cover sign-off's
# slow corner, which takes 1.12 times the extracted capacitance. A level
# whose paths run long wires keeps a margin of setup slack in hand.
eco_round {
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
  if {[info exists ::env(ECO_SETUP_MARGIN)]} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
  }
  if {[info exists ::env(ECO_HOLD_MARGIN)]} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  }
}

# Repair the limits once more on the wires that the first round routed
# The legalization can put a new hold buffer on the far side of a macro
# from the pin that it drives: on part-8 a one-drive buffer ended below a
# bank whose pin lies on its north edge, and the pin's slew was 1.31 ns
# (limit 0.595 ns).
eco_round {
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
}
