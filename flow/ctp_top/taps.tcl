# Supply taps

source [file join [file dirname [info script]] stacks.tcl]
source [file join [file dirname [info script]] .. common pdn_check.tcl]

# List the five taps of each supply on the edge straps of TopMetal2
# North: VDD at 1/6, 1/2 and 5/6 of the width, VSS at 1/3 and 2/3.
# South: the other way round.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set report [open $::env(REPORTS_DIR)/power_taps.txt w]
foreach net_name {VDD VSS} {
  set lowest ""
  set highest ""
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} {
        continue
      }
      set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
      if {$lowest eq "" || $y < $lowest} {
        set lowest $y
      }
      if {$highest eq "" || $y > $highest} {
        set highest $y
      }
    }
  }
  if {$net_name eq "VDD"} {
    set north {1 3 5}
    set south {2 4}
  } else {
    set north {2 4}
    set south {1 3 5}
  }
  foreach sixth $north {
    puts $report [format "%s TopMetal2 %.2f %.2f north" $net_name [expr {$width * $sixth / 6.0}] $highest]
  }
  foreach sixth $south {
    puts $report [format "%s TopMetal2 %.2f %.2f south" $net_name [expr {$width * $sixth / 6.0}] $lowest]
  }
}
close $report
puts "taps: written to $::env(REPORTS_DIR)/power_taps.txt"
