# Constraint and supply gate after global placement

# Stop on a constraint that matched nothing when the design was read
set channel [open [file join $::env(LOG_DIR) 1_synth.log]]
set unmatched [regexp -all -inline -line {.*STA-0(?:363|364|365|366|471).*} [read $channel]]
close $channel
if {[llength $unmatched]} {
  puts [join $unmatched "\n"]
  utl::error FLW 931 "constraints name objects that do not exist"
}

# Stop on an endpoint or a register clock that the constraints leave untimed
# PLACE_GATE = report only lists them, for a level whose constraints are
# known to leave some open (see the flow document's open items).
set report [file join $::env(REPORTS_DIR) check_setup.txt]
check_setup -verbose -unconstrained_endpoints -no_clock > $report
set channel [open $report]
set findings [string trim [read $channel]]
close $channel
if {$findings ne ""} {
  puts $findings
  if {$::env(PLACE_GATE) eq "report"} {
    utl::warn FLW 932 "constraints leave endpoints untimed, see $report"
  } else {
    utl::error FLW 930 "constraints leave endpoints untimed, see $report"
  }
}

# Stop on an unconnected supply
# Cells are not yet on their rows here, so the grid alone is checked.
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
puts "gate: constraints and supplies checked"
