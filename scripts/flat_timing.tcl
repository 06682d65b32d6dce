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

# Time each mode in a session of its own
# One session holds one set of constraints, so this session starts the same
# tool on this script once for each mode and collects the verdicts. A mode
# whose session stops without a verdict counts as failed.
if {![info exists ::env(FLAT_MODE_SESSION)]} {
  if {$development} {
    puts "flat: DEVELOPMENT run without parasitics and with ideal clocks, not a sign-off figure"
  }
  set failed {}
  foreach sdc $modes {
    set ::env(FLAT_MODE_SESSION) $sdc
    set log [file join $report_dir "[file rootname [file tail $sdc]].log"]
    puts "flat: timing [file tail $sdc], log in $log"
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
      puts "flat: the session of [file tail $sdc] stopped without a verdict"
    }
    if {![string match "PASS*" $verdict]} {
      lappend failed [file tail $sdc]
    }
  }
  if {[llength $failed] > 0} {
    fail "[llength $failed] of [llength $modes] modes failed ([join $failed {, }])"
  }
  puts "PASS flat timing: setup and hold met in [llength $modes] modes at [join $corners { and }]"
  exit 0
}

# Check the inputs before loading anything
set sdc $::env(FLAT_MODE_SESSION)
set mode [lindex [split [file tail $sdc] .] 1]
set top_netlist [setting FLAT_TOP_NETLIST]
set part_netlist [setting FLAT_PART_NETLIST]
need_file $sdc "constraints"
need_file $top_netlist "netlist of $top"
need_file $part_netlist "netlist of $part"
foreach corner $corners {
  foreach library [setting FLAT_LIBS_$corner] {
    need_file $library "Liberty of the $corner corner"
  }
  if {!$development} {
    need_file [setting FLAT_TOP_SPEF_$corner] "parasitics of $top at the $corner corner"
    need_file [setting FLAT_PART_SPEF_$corner] "parasitics of $part at the $corner corner"
  }
}

# Read the cells of every corner
# OpenROAD links a netlist only against a technology, which sta does not read.
if {[info commands read_lef] ne ""} {
  foreach lef [setting FLAT_LEFS] {
    need_file $lef "LEF"
    read_lef $lef
  }
}
define_corners {*}$corners
foreach corner $corners {
  foreach library [setting FLAT_LIBS_$corner] {
    read_liberty -corner $corner $library
  }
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
puts "flat: $mode, $top linked with [llength $copies] copies of $part as netlists ([join $copies {, }])"

# Read each level's parasitics, the partition's once for each copy
set unannotated_corners {}
if {!$development} {
  foreach corner $corners {
    read_spef -corner $corner [setting FLAT_TOP_SPEF_$corner]
    foreach copy $copies {
      read_spef -corner $corner -path $copy [setting FLAT_PART_SPEF_$corner]
    }
    with_output_to_variable annotation {
      report_parasitic_annotation
    }
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
      fail "no parasitic annotation report at the $corner corner"
    }
    puts "flat: $mode, parasitics of both levels read at the $corner corner,\
      $unannotated drivers unannotated, $partial partially"

    # Time the mode even so, and fail at the end, so that the slack is seen
    if {$unannotated > 0} {
      lappend unannotated_corners "$unannotated drivers without parasitics at $corner"
    }
  }
  set ::clock_tree_built 1
} else {
  set ::clock_tree_built 0
}

# Read the mode's constraints
read_sdc $sdc
if {!$development} {
  set_propagated_clock [all_clocks]
}

# Report the worst slack at each corner
set failed {}
foreach corner $corners {
  set scene [sta::find_scene $corner]
  set setup [expr {[sta::worst_slack_scene $scene max] * 1e9}]
  set hold [expr {[sta::worst_slack_scene $scene min] * 1e9}]
  puts [format "flat: %-5s %-5s setup WNS %8.3f ns   hold WNS %8.3f ns" $mode $corner $setup $hold]
  report_checks -scenes $corner -path_delay max -group_path_count 5 -format full_clock_expanded \
    > [file join $report_dir "$mode.$corner.setup.txt"]
  report_checks -scenes $corner -path_delay min -group_path_count 5 -format full_clock_expanded \
    > [file join $report_dir "$mode.$corner.hold.txt"]
  if {$setup < 0} {
    lappend failed "setup at $corner"
  }
  if {$hold < 0} {
    lappend failed "hold at $corner"
  }
}

if {$development} {
  fail "development run of $mode without parasitics and clock trees, so its slack is not judged"
}
set failed [concat $failed $unannotated_corners]
if {[llength $failed] > 0} {
  fail "$mode misses [join $failed {, }]"
}
puts "PASS flat timing: $mode meets setup and hold at [join $corners { and }]"
