# Setup repair after detailed placement

# Repair setup once the cells are legal. The scan enable and reset trees
# are dont_touch and keep their buffers.
# Each input port keeps the one buffer that design repair left on it: the
# setup repair had joined a reset synchronizer's first flop to the top's
# core_rst_n port beside its buffer, which sign-off's port check fails. The
# port nets but the clocks' stay dont_touch from here on.
set port_nets {}
foreach port [all_inputs -no_clocks] {
  set net [get_nets -quiet -of_objects $port]
  if {[llength $net] > 0} {
    lappend port_nets $net
  }
}
if {[llength $port_nets] > 0} {
  set_dont_touch $port_nets
}
puts "place_repair: [llength $port_nets] input port nets kept as they are"
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
check_placement

# Tie the new cells to the supplies and check every pin on the rails
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Report the placed timing
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
