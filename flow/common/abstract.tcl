# Partition abstract of one corner

foreach lib $::env(ABSTRACT_LIBS) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_STAGE).odb
read_sdc $::env(RESULTS_DIR)/$::env(ABSTRACT_STAGE).abstract.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Take the wires from the routes where there are any
if {$::env(ABSTRACT_STAGE) eq "3_place"} {
  estimate_parasitics -placement
} else {
  set_propagated_clock [all_clocks]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
}

# Leave the source latency to the top, which builds the tree to the pin
set_clock_latency -source 0 [all_clocks]
set name [[ord::get_db_block] getName]
write_timing_model -library_name ${name}_$::env(ABSTRACT_CORNER) \
  $::env(RESULTS_DIR)/${name}_$::env(ABSTRACT_CORNER).lib
if {$::env(ABSTRACT_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$name.lef
}
