# Read mode constraints in a timing session and compare the slack

set sdc $::env(VIEWS_SDC_READ)
set tolerance [expr {[info exists ::env(VIEWS_SDC_TOLERANCE)] ? $::env(VIEWS_SDC_TOLERANCE) : 0.0005}]

proc fail {message} {
  puts "FAIL views-sdc: $message"
  exit 1
}

# Refuse any sourced file in constraints written out, so that a helper
# left in them fails
set written [expr {[info exists ::env(VIEWS_SDC_WRITTEN)] && $::env(VIEWS_SDC_WRITTEN) eq "1"}]
if {$written} {
  rename source source_refused
  proc source {args} {
    fail "the constraints source $args"
  }
}

if {[info commands read_lef] ne ""} {
  foreach lef $::env(VIEWS_LEFS) {
    read_lef $lef
  }
}
foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}
read_verilog $::env(VIEWS_NETLIST)
link_design $::env(VIEWS_TOP)
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  fail "[file tail $sdc] does not read: $message"
}
if {[llength [all_clocks]] == 0} {
  fail "[file tail $sdc] defines no clock"
}
if {!$written} {
  set_propagated_clock [all_clocks]
}
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "views: %s read, setup %.4f ns, hold %.4f ns" [file tail $sdc] $setup $hold]

# Keep the slack, or compare it with that of the constraints written out
if {[info exists ::env(VIEWS_SDC_SLACK_OUT)]} {
  set handle [open $::env(VIEWS_SDC_SLACK_OUT) w]
  puts $handle [format "%.6f %.6f" $setup $hold]
  close $handle
}
if {[info exists ::env(VIEWS_SDC_EXPECT)]} {
  set handle [open $::env(VIEWS_SDC_EXPECT)]
  lassign [gets $handle] expected_setup expected_hold
  close $handle
  if {abs($setup - $expected_setup) > $tolerance || abs($hold - $expected_hold) > $tolerance} {
    fail [format "%s gives setup %.4f and hold %.4f ns, the constraints that it came from %.4f and %.4f ns" \
      [file tail $sdc] $setup $hold $expected_setup $expected_hold]
  }
  puts [format "PASS views-sdc: %s times the level as the constraints that it came from, within %.1f ps" \
    [file tail $sdc] [expr {1000 * $tolerance}]]
}
