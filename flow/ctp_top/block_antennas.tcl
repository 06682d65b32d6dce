# Antenna diodes at the partition pins

source [file join [file dirname [info script]] .. common route_setup.tcl]

# The partition views carry no antenna values, so the check cannot see the
# gate area behind a partition input, nor the diffusion behind an output.
# Put a diode beside every partition input and beside every gate that a
# partition output drives.
set db [ord::get_db]
set block [ord::get_db_block]
set diode_master [$db findMaster $::env(ANTENNA_DIODE)]
set diode_pin [lindex [lmap mterm [$diode_master getMTerms] {
  expr {[$mterm getSigType] eq "SIGNAL" ? [$mterm getName] : [continue]}
}] 0]
set core [$block getCoreArea]

proc add_diode {block master pin net x y name} {
  set diode [odb::dbInst_create $block $master $name]

  # Open a dont_touch net of the scan-enable and reset trees for the diode alone
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$diode findITerm $pin] connect $net
  $net setDoNotTouch $held
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  $diode setDoNotTouch 1
}

set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "INPUT"} {
      # Beside the input pin, just south of the keep-out
      set pin_box [$iterm getBBox]
      set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set y [expr {max([$box yMin] - 4 * [$diode_master getHeight], [$core yMin])}]
      add_diode $block $diode_master $diode_pin $net $x $y "antenna_pin_$count"
      incr count
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      # Beside each gate that the output drives
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] getType] ne "BLOCK"} {
          lassign [[$load getInst] getLocation] x y
          add_diode $block $diode_master $diode_pin $net $x $y "antenna_load_$count"
          incr count
        }
      }
    }
  }
}
puts "antenna: $count diodes at the partition pins"

# Legalize the diodes and tie them to the supplies
detailed_placement
check_placement
global_connect
