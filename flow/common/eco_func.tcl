# Metal-only functional patch of a routed level

# Load the routed and filled database that the patch starts from
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_base.odb 6_0_base.sdc
set block [ord::get_db_block]
source [file join [file dirname [info script]] route_setup.tcl]

# Note the wiring of every net before the patch
proc net_wiring {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  return [$wire length]
}
set wiring_before [dict create]
foreach net [$block getNets] {
  dict set wiring_before [$net getName] [net_wiring $net]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Join a pin to a net, making the net if it is new
# Only a spare cell may have its output joined, so that the patch adds no
# driver to a net of the base netlist and leaves its cells as they are.
set touched [dict create]
set changes 0
proc eco_connect {inst_name pin_name net_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 960 "eco: no cell $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    utl::error FLW 961 "eco: no pin $pin_name on $inst_name"
  }
  if {[$iterm isOutputSignal] && ![string match spare_* $inst_name]} {
    utl::error FLW 962 "eco: $inst_name/$pin_name is an output of a cell that is not a spare"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {![string match $::env(ECO_NET_PREFIX)* $net_name]} {
      utl::error FLW 963 "eco: no net $net_name"
    }
    set net [odb::dbNet_create $block $net_name]
  }
  if {[$iterm isOutputSignal] && [$net getDrivingITerm] ne "NULL"} {
    utl::error FLW 964 "eco: $net_name has a driver already"
  }
  # The spares are kept from the repairs, and are freed for the change alone
  set inst_kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[$old getName] eq $net_name} {
      puts "eco: $inst_name/$pin_name stays on $net_name"
      $inst setDoNotTouch $inst_kept
      return
    }
    dict set ::touched [$old getName] 1
    set kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $kept
  }

  # A spare flop joins a kept reset tree, which is freed for the join alone
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
  $inst setDoNotTouch $inst_kept
  dict set ::touched [$net getName] 1
  incr ::changes
}

# Apply the patch with global routing open for the touched nets
global_route -start_incremental
source $::env(ECO_SCRIPT)
puts "eco: $changes pin connections changed, [dict size $touched] nets touched"

# Check the cells
# The patch may only rewire: every cell stays, with its master, place and
# orientation, and none is added.
set cells_after 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  incr cells_after
  if {![dict exists $cells_before $name]} {
    utl::error FLW 966 "eco: cell $name was added"
  }
  if {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    utl::error FLW 967 "eco: cell $name changed master, place or orientation"
  }
}
if {$cells_after != [dict size $cells_before]} {
  utl::error FLW 968 "eco: [expr {[dict size $cells_before] - $cells_after}] cells were removed"
}

# Take the wires off the touched nets and route them again
dict for {name value} $touched {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
  utl::error FLW 969 "eco: the router left nets open"
}

# List the nets whose wiring changed
set report [open $::env(REPORTS_DIR)/6_eco_nets.txt w]
set rerouted 0
set untouched_rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  set before [expr {[dict exists $wiring_before $name] ? [dict get $wiring_before $name] : "new"}]
  set after [net_wiring $net]
  if {$before ne $after} {
    incr rerouted
    set kind [expr {[dict exists $touched $name] ? "patched" : "moved"}]
    if {$kind eq "moved"} {
      incr untouched_rerouted
    }
    puts $report "$kind $name $before $after"
  }
}
close $report
puts "eco: $rerouted nets rerouted, $untouched_rerouted of them not touched by the patch"

# Stop if the router moved a wire that the patch did not touch at a kept
# block: the TAP's registers hold the top's thinnest hold paths, and the
# patch joins its ID bits there.
if {[info exists ::env(ECO_HELD_CELLS)]} {
  set report [open $::env(REPORTS_DIR)/6_eco_nets.txt r]
  foreach line [split [read $report] "\n"] {
    if {[lindex $line 0] ne "moved"} {
      continue
    }
    set net [$block findNet [lindex $line 1]]
    foreach iterm [$net getITerms] {
      foreach pattern $::env(ECO_HELD_CELLS) {
        if {[string match $pattern [[$iterm getInst] getName]]} {
          utl::error FLW 970 "eco: the router moved [$net getName] at [[$iterm getInst] getName], which the patch did not touch"
        }
      }
    }
  }
  close $report
  puts "eco: no wire moved at $::env(ECO_HELD_CELLS) beyond the patched nets"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "eco: written $::env(RESULTS_DIR)/6_1_fill.odb"
