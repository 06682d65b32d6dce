# Partition abstract of one corner

foreach lib $::env(ABSTRACT_LIBS) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_STAGE).odb
read_sdc $::env(RESULTS_DIR)/$::env(ABSTRACT_STAGE).abstract.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Take the wires from the routes where there are any
# On the routed partition the view reads sign-off's own extraction of the
# corner (ABSTRACT_SPEF), so that its arcs carry the wires that sign-off
# times inside the partition. The flow's extraction had about a fifth of
# its wire resistance, and the views written from it read the boundary
# paths up to 94 ps better than flat timing. Without ABSTRACT_SPEF the
# flow's extraction is used, its capacitance scaled for the corner
# (ABSTRACT_CAP_SCALE).
set name [[ord::get_db_block] getName]
if {$::env(ABSTRACT_STAGE) eq "3_place"} {
  estimate_parasitics -placement
} elseif {[info exists ::env(ABSTRACT_SPEF)]} {
  set_propagated_clock [all_clocks]
  set spef $::env(RESULTS_DIR)/${name}_$::env(ABSTRACT_CORNER).spef
  file copy -force $::env(ABSTRACT_SPEF) $spef
  read_spef $spef
  report_parasitic_annotation
} else {
  set_propagated_clock [all_clocks]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  set spef $::env(RESULTS_DIR)/${name}_$::env(ABSTRACT_CORNER).spef
  write_spef $spef.extracted
  set in [open $spef.extracted]
  set out [open $spef w]
  set scaled 0
  while {[gets $in line] >= 0} {
    if {!$scaled && [regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
      set line "*C_UNIT [expr {$value * $::env(ABSTRACT_CAP_SCALE)}] $unit"
      set scaled 1
    }
    puts $out $line
  }
  close $in
  close $out
  file delete $spef.extracted
  if {!$scaled} {
    utl::error FLW 951 "no C_UNIT line in the extracted parasitics"
  }
  read_spef $spef
  report_parasitic_annotation
}

# Leave the source latency to the top, which builds the tree to the pin
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${name}_$::env(ABSTRACT_CORNER) \
  $::env(RESULTS_DIR)/${name}_$::env(ABSTRACT_CORNER).lib
if {$::env(ABSTRACT_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$name.lef
}
