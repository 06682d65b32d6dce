# Repair of one mode on the routed database

# Load the routed database with the mode's constraints
# The flow times the functional mode alone. Paths that only another mode
# times, such as the crossings that the shift mode clocks from one tester
# clock, get their hold repair here, at every corner that ECO_CORNERS
# loads, before the filler cells go in. A second pass with the functional
# constraints repairs the setup that the hold buffers took.
source $::env(SCRIPTS_DIR)/load.tcl
set eco_sdc $::env(RESULTS_DIR)/5_2_route_eco.sdc
set handle [open $eco_sdc w]
puts $handle "set ::clock_tree_built 1"
puts $handle "source $::env(ECO_HOLD_SDC)"
close $handle
load_design 5_2_route.odb [file tail $eco_sdc]
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] route_setup.tcl]

# Let the hold repair pad the nets from the ports into the kept trees
# The reset and scan enable trees are dont_touch as built, so the removal
# check of trst_n into the TAP could not be padded and stayed 0.042 ns over
# hold at the fast corner (dev-14). Only the port's own net is freed.
set port_nets {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || ![$net isDoNotTouch]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[string match *_tree_root [[$iterm getInst] getName]]} {
      $net setDoNotTouch 0
      lappend port_nets $net
      break
    }
  }
}
puts "eco_hold: [llength $port_nets] port nets into kept trees freed for the repair"

# Repair, legalize and route the touched nets again
set ::all_args [list -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -droute_end_iter 64 -verbose 1]
source [file join [file dirname [info script]] route_eco.tcl]

# Stop on wires that the router left open or in violation
if {![design_is_routed]} {
  utl::error FLW 952 "the hold repair left unrouted nets"
}
foreach net $port_nets {
  $net setDoNotTouch 1
}
write_db $::env(RESULTS_DIR)/5_2_route.odb
puts "eco_hold: written $::env(RESULTS_DIR)/5_2_route.odb"
