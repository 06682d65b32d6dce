# Partition shift-mode abstract of one corner

foreach lib $::env(ABSTRACT_LIBS) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_STAGE).odb
read_sdc $::env(ABSTRACT_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Read sign-off's extraction of the corner
set name [[ord::get_db_block] getName]
set view ${name}_shift_$::env(ABSTRACT_CORNER)
set_propagated_clock [all_clocks]
set spef $::env(RESULTS_DIR)/$view.spef
file copy -force $::env(ABSTRACT_SPEF) $spef
read_spef $spef
report_parasitic_annotation

# Check the shift mode's case analysis
# scan_en must stay free, so that its paths to the scan flops and clock
# gates become arcs of the view.
foreach {port value} {test_mode 1 core_rst_n 1} {
  if {[sta::pin_case_logic_value [sta::get_port_pin [get_ports $port]]] ne $value} {
    utl::error FLW 960 "$port is not held at $value in [file tail $::env(ABSTRACT_SDC)]"
  }
}
if {[sta::pin_case_logic_value [sta::get_port_pin [get_ports scan_en]]] ne "X"} {
  utl::error FLW 961 "scan_en is held constant in [file tail $::env(ABSTRACT_SDC)]"
}
puts "views-shift: $view, [llength $::env(ABSTRACT_LIBS)] libraries, parasitics of $::env(ABSTRACT_SPEF)"

# Leave the source latency to the top, which builds the tree to the pin
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $view $::env(RESULTS_DIR)/$view.lib
puts "views-shift: written $::env(RESULTS_DIR)/$view.lib"
