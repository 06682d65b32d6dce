# Flat timing across the hierarchy

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default ne ""} {
    return $default
  }
  puts "FAIL flat timing: $name is not set"
  exit 1
}

proc fail {message} {
  puts "FAIL flat timing: $message"
  exit 1
}

proc need_file {path what} {
  if {![file isfile $path]} {
    fail "no $what ($path)"
  }
}

set top [setting FLAT_TOP ctp_top]
set part [setting FLAT_PART ctp_part]
set modes [setting FLAT_MODES]
set corners [setting FLAT_CORNERS "slow fast"]
set report_dir [setting FLAT_REPORTS .]
set development [expr {[setting FLAT_NO_SPEF 0] eq "1"}]
if {[info commands set_thread_count] ne ""} {
  set_thread_count [setting FLAT_THREADS 4]
}

# Time each mode and corner in a session of its own
# One session holds one set of constraints, and with several corners loaded
# a clock's latency can mix them, as sign-off, which times one corner a
# session, does not. So this session starts the same tool on this script
# once for each mode and corner and collects the verdicts. A session that
# stops without a verdict counts as failed.
if {![info exists ::env(FLAT_MODE_SESSION)]} {
  if {$development} {
    puts "flat: DEVELOPMENT run without parasitics and with ideal clocks, not a sign-off figure"
  }
  set failed {}
  set sessions 0
  foreach sdc $modes {
    foreach corner $corners {
      set ::env(FLAT_MODE_SESSION) $sdc
      set ::env(FLAT_CORNER_SESSION) $corner
      set log [file join $report_dir "[file rootname [file tail $sdc]].$corner.log"]
      puts "flat: timing [file tail $sdc] at $corner, log in $log"
      flush stdout
      catch {exec [info nameofexecutable] -no_init -exit [info script] > $log 2>@1}
      set handle [open $log]
      set output [read $handle]
      close $handle
      set verdict ""
      foreach line [split $output "\n"] {
        if {[regexp {^(flat:|PASS|FAIL)} $line]} {
          puts $line
        }
        if {[regexp {^(PASS|FAIL) flat timing} $line]} {
          set verdict $line
        }
      }
      if {$verdict eq ""} {
        puts "flat: the session of [file tail $sdc] at $corner stopped without a verdict"
      }
      if {![string match "PASS*" $verdict]} {
        lappend failed "[file tail $sdc] at $corner"
      }
      incr sessions
    }
  }
  if {[llength $failed] > 0} {
    fail "[llength $failed] of $sessions sessions failed ([join $failed {, }])"
  }
  puts "PASS flat timing: setup and hold met in [llength $modes] modes at [join $corners { and }]"
  exit 0
}

# Check the inputs before loading anything
set sdc $::env(FLAT_MODE_SESSION)
set corner $::env(FLAT_CORNER_SESSION)
set mode [lindex [split [file tail $sdc] .] 1]
set top_netlist [setting FLAT_TOP_NETLIST]
set part_netlist [setting FLAT_PART_NETLIST]
need_file $sdc "constraints"
need_file $top_netlist "netlist of $top"
need_file $part_netlist "netlist of $part"
foreach library [setting FLAT_LIBS_$corner] {
  need_file $library "Liberty of the $corner corner"
}
if {!$development} {
  need_file [setting FLAT_TOP_SPEF_$corner] "parasitics of $top at the $corner corner"
  need_file [setting FLAT_PART_SPEF_$corner] "parasitics of $part at the $corner corner"
}

# Read the cells of the corner
# OpenROAD links a netlist only against a technology, which sta does not read.
if {[info commands read_lef] ne ""} {
  foreach lef [setting FLAT_LEFS] {
    need_file $lef "LEF"
    read_lef $lef
  }
}
define_corners $corner
foreach library [setting FLAT_LIBS_$corner] {
  read_liberty -corner $corner $library
}

# Link the partition copies as netlists
read_verilog $part_netlist
read_verilog $top_netlist
link_design -hier $top
set copies {}
foreach cell [get_cells -filter "is_hierarchical == 1" *] {
  if {[string match "${part}*" [get_property $cell ref_name]]} {
    lappend copies [get_full_name $cell]
  }
}
set copies [lsort $copies]
if {[llength $copies] == 0} {
  fail "$top holds no instance of $part"
}
puts "flat: $mode $corner, $top linked with [llength $copies] copies of $part as netlists ([join $copies {, }])"

# Read each level's parasitics, the partition's once for each copy
set unannotated_pins {}
if {!$development} {
  read_spef -corner $corner [setting FLAT_TOP_SPEF_$corner]
  foreach copy $copies {
    read_spef -corner $corner -path $copy [setting FLAT_PART_SPEF_$corner]
  }
  with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
  }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "no parasitic annotation report at the $corner corner"
  }
  if {$partial > 0} {
    fail "$partial drivers are partly without parasitics at the $corner corner"
  }
  # Note each unannotated driver; whether it drives a timed path is known
  # only once the constraints are read.
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    lappend unannotated_pins $name
  }
  if {[llength $unannotated_pins] != $unannotated} {
    fail "the annotation report names [llength $unannotated_pins] unannotated drivers and counts $unannotated"
  }
  puts "flat: $mode $corner, parasitics of both levels read, $unannotated drivers unannotated"
  set ::clock_tree_built 1
} else {
  set ::clock_tree_built 0
}

# Read the mode's constraints
read_sdc $sdc
if {!$development} {
  set_propagated_clock [all_clocks]
}

# A driver without parasitics counts only where it drives a timed path
# Spare cells, tie cells, unread macro outputs and the like have no wires
# in the extraction; a driver with a finite slack has.
set failed {}
set timed_unannotated {}
foreach name $unannotated_pins {
  set object [get_pins -quiet $name]
  if {[llength $object] == 0} {
    set object [get_ports -quiet $name]
  }
  if {[llength $object] == 0} {
    fail "unannotated driver $name not found in the netlist"
  }
  foreach property {slack_max slack_min} {
    set slack [get_property $object $property]
    if {![string is double -strict $slack] && $slack ni {INF -INF}} {
      fail "no $property for the unannotated driver $name ($slack)"
    }
    if {$slack ni {INF -INF}} {
      lappend timed_unannotated $name
      break
    }
  }
}
if {!$development} {
  puts "flat: $mode $corner, [llength $timed_unannotated] of [llength $unannotated_pins] unannotated drivers on timed paths"
  foreach name [lrange $timed_unannotated 0 9] {
    puts "flat:   timed without parasitics: $name"
  }
  if {[llength $timed_unannotated] > 0} {
    lappend failed "[llength $timed_unannotated] timed drivers without parasitics"
  }
}

# Report the worst slack with the port paths, then judge it without them
# Each level's sign-off judges the port budgets against the mean clock
# arrival of that level's own registers. In the flat netlist the mean also
# takes in the partitions' registers, so the port paths are reported here
# and not judged; every path between registers, within a level or across
# the boundary, is judged.
proc worst {corner} {
  set scene [sta::find_scene $corner]
  return [list [expr {[sta::worst_slack_scene $scene max] * 1e9}] \
    [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
}
lassign [worst $corner] port_setup port_hold
puts [format "flat: %-5s %-5s with port paths (reported):    setup WNS %8.3f ns   hold WNS %8.3f ns" \
  $mode $corner $port_setup $port_hold]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  > [file join $report_dir "$mode.$corner.ports.setup.txt"]
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  > [file join $report_dir "$mode.$corner.ports.hold.txt"]

set_false_path -from [all_inputs -no_clocks]
set_false_path -to [all_outputs]
lassign [worst $corner] setup hold
puts [format "flat: %-5s %-5s between registers (judged):    setup WNS %8.3f ns   hold WNS %8.3f ns" \
  $mode $corner $setup $hold]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  > [file join $report_dir "$mode.$corner.setup.txt"]
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  > [file join $report_dir "$mode.$corner.hold.txt"]
if {$setup < 0} {
  lappend failed "setup"
}
if {$hold < 0} {
  lappend failed "hold"
}

if {$development} {
  fail "development run of $mode without parasitics and clock trees, so its slack is not judged"
}
if {[llength $failed] > 0} {
  fail "$mode at $corner misses [join $failed {, }]"
}
puts "PASS flat timing: $mode meets setup and hold at $corner"
