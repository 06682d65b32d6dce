# Scan flop swap

# Swap before the power grid is built, since scan replacement on IHP has
# crashed on a database with a grid. The outline already counts the scan
# flops at their own size.

set db [ord::get_db]
set block [ord::get_db_block]

# Map each flop to its scan twin
set scan_twin [dict create]
foreach pair $::env(SCAN_FLOP_MAP) {
  lassign [split $pair :] flop scan
  dict set scan_twin $flop $scan
}

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 910 "no scan_en net to drive the scan enables"
}

# Replace every flop by its twin, pin for pin
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twin $master_name]} {
    continue
  }
  set twin [$db findMaster [dict get $scan_twin $master_name]]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  if {$dont_touch} {
    $scan_flop setDoNotTouch 1
  }
  incr swapped
}
puts "scan: swapped $swapped flops for scan flops"
