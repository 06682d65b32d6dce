# Partition abstract of one corner

foreach lib $::env(ABSTRACT_LIBS) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(RESULTS_DIR)/3_place.abstract.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

# Leave the source latency to the top, which builds the tree to the pin
set_clock_latency -source 0 [all_clocks]
set name [[ord::get_db_block] getName]
write_timing_model -library_name ${name}_$::env(ABSTRACT_CORNER) \
  $::env(RESULTS_DIR)/${name}_$::env(ABSTRACT_CORNER).lib
if {$::env(ABSTRACT_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$name.lef
}
