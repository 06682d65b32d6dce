# Setup repair after detailed placement

# Repair setup once the cells are legal. The scan enable and reset trees
# are dont_touch and keep their buffers.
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
