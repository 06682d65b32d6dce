# Clock tree repair of the top

# Time the built trees
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Delay the tck and fab_clk trees to the mean arrival of core_clk
# The shift mode runs every clock port from one tester clock, and the trees
# of tck and fab_clk reached their registers about 1.7 ns before core_clk's,
# so paths from them into core_clk registers missed hold by up to 1.4 ns at
# sign-off. Delay cells right behind each port move a whole tree at once.
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster $::env(CTS_BALANCE_CELL)]
set target [mean_clock_arrival $::env(CTS_BALANCE_REFERENCE) slow]
foreach clock_name $::env(CTS_BALANCE_CLOCKS) {
  set port [$block findBTerm $clock_name]
  set port_box [$port getBBox]
  set step 0.0
  set count 0
  while {$count < 16} {
    set arrival [mean_clock_arrival $clock_name slow]
    set gap [expr {$target - $arrival}]
    if {$gap < max(0.2, $step / 2.0)} {
      break
    }
    set net [$port getNet]
    set cell [odb::dbInst_create $block $delay_master "clock_delay_${clock_name}_$count"]
    set out [odb::dbNet_create $block "clock_delay_${clock_name}_${count}_out"]
    $out setSigType CLOCK
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $out
      }
    }
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $out
    $cell setLocation [$port_box xMin] [expr {[$port_box yMax] + 12000}]
    $cell setPlacementStatus PLACED
    incr count
    estimate_parasitics -placement
    set step [expr {[mean_clock_arrival $clock_name slow] - $arrival}]
  }
  puts [format "cts: %d delay cells ahead of the %s tree, mean arrival %.2f ns against %.2f ns of %s" \
    $count $clock_name [mean_clock_arrival $clock_name slow] $target $::env(CTS_BALANCE_REFERENCE)]
}
detailed_placement

source [file join [file dirname [info script]] .. common cts_post.tcl]
