# Antenna bridges on a routed and patched level, in metal and vias alone
#
# The ratios that the router's antenna model gives can fall short of
# those measured on the GDS, where a driver counts only from the metal
# that joins it: on the 1.4 top, the model gave the camera input
# cam_data[41] 195 against the limit of 200, and one measurement on the
# GDS 221 (the kit's antenna deck changed that way gave 195 to 200 on a
# cut of the GDS around the net). The stage holds every metal's
# cumulative ratio ANTENNA_BRIDGE_MARGIN percent below the technology
# LEF's for this session alone, routes the nets over that again with
# bridges, and adds, removes and moves no cell.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_patch.odb 6_1_patch.sdc
source [file join [file dirname [info script]] route_setup.tcl]
set report_dir $::env(REPORTS_DIR)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set margin $::env(ANTENNA_BRIDGE_MARGIN)
set metals {Metal1 Metal2 Metal3 Metal4 Metal5}
set top_layer [lindex $metals end]

proc net_wiring {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  return [$wire length]
}
set wiring_before [dict create]
set cells_before [dict create]
foreach net [$block getNets] {
  dict set wiring_before [$net getName] [net_wiring $net]
}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Tighten the cumulative ratio of every metal for this session
set limits [dict create]
foreach name $metals {
  set rule [[$tech findLayer $name] getDefaultAntennaRule]
  dict set limits $name [$rule getCAR]
  $rule setCAR [expr {[$rule getCAR] * (1.0 - $margin / 100.0)}]
}

# Nets over the tightened limits, each with the layers where it is over
proc over_limits {file} {
  check_antennas -report_file $file
  set over [dict create]
  set net ""
  set layer ""
  set stream [open $file r]
  while {[gets $stream line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> net]} {
      continue
    }
    if {[regexp {^\s+Layer: (\S+)} $line -> layer]} {
      continue
    }
    if {[string match "*(VIOLATED)*" $line]} {
      dict lappend over $net $layer
    }
  }
  close $stream
  return $over
}
set over [over_limits $report_dir/6_antenna_before.rpt]
puts "antenna: [dict size $over] nets over [expr {100 - $margin}]% of the limits"

# A net over the limit on Metal5 alone has no layer above it for a bridge,
# so it is routed again on the layers below, where the router can bridge
# it on the layer above. Clock nets are left as they are.
set top_only {}
set others {}
dict for {name layers} $over {
  set net [$block findNet $name]
  if {[$net getSigType] eq "CLOCK"} {
    utl::error FLW 971 "antenna: clock net $name is over the tightened limits"
  }
  if {[lsort -unique $layers] eq [list $top_layer]} {
    lappend top_only $net
  } else {
    lappend others $net
  }
}
puts "antenna: [llength $top_only] nets over on $top_layer alone, [llength $others] on lower layers"
if {[llength $top_only] > 0} {
  set_net_routing -layers [lindex $metals 1]-[lindex $metals end-1] $top_only
}

global_route -start_incremental
foreach net [concat $top_only $others] {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  $net setDoNotTouch $held
}
global_route -end_incremental
detailed_route -bridge_antennas -output_drc $report_dir/6_antenna_drc.rpt -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
  utl::error FLW 972 "antenna: the router left nets open"
}
set left [over_limits $report_dir/6_antenna_after.rpt]
puts "antenna: [dict size $left] nets left over [expr {100 - $margin}]% of the limits: [dict keys $left]"

# Restore the limits and check against them
foreach name $metals {
  [[$tech findLayer $name] getDefaultAntennaRule] setCAR [dict get $limits $name]
}
set violations [check_antennas]
if {$violations > 0} {
  utl::error FLW 973 "antenna: $violations nets over the technology LEF's limits"
}

# The stage adds, removes and moves no cell
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    utl::error FLW 974 "antenna: cell $name was added"
  }
  if {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    utl::error FLW 975 "antenna: cell $name changed master, place or orientation"
  }
}
if {[llength [$block getInsts]] != [dict size $cells_before]} {
  utl::error FLW 976 "antenna: cells were removed"
}

# List the nets whose wiring changed
set targets [dict create]
foreach net [concat $top_only $others] {
  dict set targets [$net getName] 1
}
set stream [open $report_dir/6_antenna_nets.txt w]
set moved 0
set changed 0
foreach net [$block getNets] {
  set name [$net getName]
  set before [expr {[dict exists $wiring_before $name] ? [dict get $wiring_before $name] : "new"}]
  set after [net_wiring $net]
  if {$before ne $after} {
    incr changed
    set kind [expr {[dict exists $targets $name] ? "bridged" : "moved"}]
    if {$kind eq "moved"} {
      incr moved
    }
    puts $stream "$kind $name $before $after"
  }
}
close $stream
puts "antenna: $changed nets routed again, $moved of them moved to make way"

# Stop if the router moved a wire at a kept block, as the patch stage does
if {[info exists ::env(ECO_HELD_CELLS)]} {
  set stream [open $report_dir/6_antenna_nets.txt r]
  foreach line [split [read $stream] "\n"] {
    if {[lindex $line 0] ne "moved"} {
      continue
    }
    set net [$block findNet [lindex $line 1]]
    foreach iterm [$net getITerms] {
      foreach pattern $::env(ECO_HELD_CELLS) {
        if {[string match $pattern [[$iterm getInst] getName]]} {
          utl::error FLW 977 "antenna: the router moved [$net getName] at [[$iterm getInst] getName]"
        }
      }
    }
  }
  close $stream
  puts "antenna: no wire moved at $::env(ECO_HELD_CELLS) beyond the bridged nets"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "antenna: written $::env(RESULTS_DIR)/6_1_fill.odb"
