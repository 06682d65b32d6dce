# Timing repair behind the clock tree

# Read the constraints again now that the tree is built, so that every port
# budget counts from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Report the tree before repair
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose

# Report the repaired timing
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
