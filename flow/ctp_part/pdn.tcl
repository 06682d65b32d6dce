# Partition power grid

# Connect cells and macros to the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Join the Metal1 rails to the TopMetal1 straps, which are the supply pins
# The straps reach the partition's edges, so that the top's edge straps of
# TopMetal2, where the supply enters, land on them. A few cuts a rail carry
# its current, so each stack is kept narrow to spare the signal tracks below.
define_pdn_grid -name rails -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid rails -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid rails -layer TopMetal1 -width $::env(PDN_TM1_WIDTH) \
  -pitch $::env(PDN_TM1_PITCH) -offset $::env(PDN_TM1_OFFSET) -spacing $::env(PDN_TM1_SPACING) -extend_to_boundary
add_pdn_connect -grid rails -layers {Metal1 TopMetal1} -max_columns 4

# Lay the Metal5 straps over everything as a grid of their own
# In one grid with the rails, pdngen takes every rail between two parallel
# Metal5 straps for an open channel and stops (PDN-0179).
define_pdn_grid -name straps -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid straps -layer Metal5 -width $::env(PDN_M5_WIDTH) \
  -pitch $::env(PDN_M5_PITCH) -offset $::env(PDN_M5_OFFSET) -spacing $::env(PDN_M5_SPACING)
add_pdn_stripe -grid straps -layer TopMetal1 -width $::env(PDN_TM1_WIDTH) \
  -pitch $::env(PDN_TM1_PITCH) -offset $::env(PDN_TM1_OFFSET) -spacing $::env(PDN_TM1_SPACING) -extend_to_boundary
add_pdn_connect -grid straps -layers {Metal5 TopMetal1}

# Join the macros' Metal4 stripes to the Metal5 straps above them
define_pdn_grid -name memories -macro -cells [list $::env(BANK_MASTER) $::env(REORDER_MASTER)] \
  -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid memories -layers {Metal4 Metal5}
