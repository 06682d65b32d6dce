# Mode constraints with every value resolved

set sdc $::env(VIEWS_MODE_SDC)
set out $::env(VIEWS_SDC_OUT)
set mode [lindex [split [file tail $sdc] .] 1]

# Read the routed level at the slow corner
foreach lef $::env(VIEWS_LEFS) {
  read_lef $lef
}
foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}
read_verilog $::env(VIEWS_NETLIST)
link_design $::env(VIEWS_TOP)
read_spef $::env(VIEWS_SPEF)

# Read the mode's constraints with the clock tree built
# The port budgets count from the mean clock arrival at the registers,
# which the constraints resolve to a reference register pin once the
# clocks are propagated.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "views: %s %s, setup %.4f ns, hold %.4f ns with the constraints as read" $::env(VIEWS_TOP) $mode $setup $hold]

# Write them out with a title and the slack that they gave
write_sdc -digits 6 $out.body
set handle [open $out w]
puts $handle "# $::env(VIEWS_TOP), $mode mode"
puts $handle "# Written from [file tail $sdc] on the routed layout at the slow corner, with every value resolved."
puts $handle "# Port delays count from a reference register pin near the mean clock arrival."
set body [open $out.body]
puts -nonewline $handle [read $body]
close $body
close $handle
file delete $out.body
set handle [open $::env(VIEWS_SDC_SLACK) w]
puts $handle [format "%.6f %.6f" $setup $hold]
close $handle
puts "views: written $out"
