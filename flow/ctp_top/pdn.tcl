# Top-level power grid

# Connect cells and partitions to the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the spine and channel grid, TopMetal2 across the whole die
# The four partitions draw nine tenths of the current through this grid
# from five taps of each net, so TopMetal2 and TopMetal1 are wide. Each
# rail's stack up to TopMetal1 keeps to four cuts a row, which carry the
# spine's own cells, to spare the signal tracks under the straps.
# The TopMetal1 pitch divides the partition pitch, so a pair of straps falls
# in every channel, and the straps end at the partitions' own TopMetal1.
define_pdn_grid -name spine -voltage_domains CORE -pins TopMetal2 -starts_with POWER
add_pdn_stripe -grid spine -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid spine -layer TopMetal1 -width $::env(PDN_TM1_WIDTH) \
  -pitch $::env(PDN_TM1_PITCH) -offset $::env(PDN_TM1_OFFSET) -spacing $::env(PDN_TM1_SPACING)
add_pdn_stripe -grid spine -layer TopMetal2 -width $::env(PDN_TM2_WIDTH) \
  -pitch $::env(PDN_TM2_PITCH) -offset $::env(PDN_TM2_OFFSET) -spacing $::env(PDN_TM2_SPACING)
add_pdn_connect -grid spine -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid spine -layers {TopMetal1 TopMetal2}

# Join the partitions' TopMetal1 pins to the TopMetal2 straps above them
define_pdn_grid -name partitions -macro -cells [list $::env(PART_MASTER)] \
  -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}
