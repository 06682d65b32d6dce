# Boundary paths of the partition copies, with the timing model or flat

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL model compare: $name is not set"
    exit 1
  }
  return $::env($name)
}

set view [setting COMPARE_VIEW]
set sdc [setting COMPARE_MODE_SDC]
set corner [setting COMPARE_CORNER]
set top [setting COMPARE_TOP]
set part [setting COMPARE_PART]
set mode [lindex [split [file tail $sdc] .] 1]
foreach name {COMPARE_TOP_NETLIST COMPARE_TOP_SPEF COMPARE_PART_SPEF COMPARE_PART_NETLIST COMPARE_PART_LIB} {
  set path [setting $name]
  if {![file isfile $path]} {
    puts "FAIL model compare: no file $path ($name)"
    exit 1
  }
}

# Read the cells of the corner, with the partition as its timing model or as cells
foreach lef [setting COMPARE_LEFS] {
  read_lef $lef
}
foreach library [setting COMPARE_LIBS] {
  read_liberty $library
}
if {$view eq "model"} {
  read_liberty $::env(COMPARE_PART_LIB)
  read_verilog $::env(COMPARE_TOP_NETLIST)
  link_design $top
} else {
  read_verilog $::env(COMPARE_PART_NETLIST)
  read_verilog $::env(COMPARE_TOP_NETLIST)
  link_design -hier $top
}
set copies {}
foreach cell [get_cells *] {
  # Linked as netlists, the copies get module names of their own
  # (ctp_part_u_part1).
  if {[regexp "^${part}(\$|_)" [get_property $cell ref_name]]} {
    lappend copies [get_full_name $cell]
  }
}
set copies [lsort $copies]
if {[llength $copies] == 0} {
  puts "FAIL model compare: $top holds no instance of $part"
  exit 1
}

puts "compare: copies [join [lmap copy $copies {list $copy [get_property [get_cells $copy] ref_name]}] {, }]"

# Read the parasitics, the partition's once for each copy when flat
read_spef $::env(COMPARE_TOP_SPEF)
if {$view eq "flat"} {
  foreach copy $copies {
    read_spef -path $copy $::env(COMPARE_PART_SPEF)
  }
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
puts [format "compare: %s %s %s, %d copies, setup %.4f ns, hold %.4f ns over the level" \
  $view $mode $corner [llength $copies] [worst_slack -max] [worst_slack -min]]

# Port groups of the partition, split by direction
set groups {
  write {wr_*}
  read {rd_*}
  output {out_*}
  bist {bist_*}
  scan {scan_in* scan_out*}
  control {core_rst_n clear part_id* scan_en test_mode}
}

# Worst path through some pins: slack, startpoint, endpoint
proc worst_path {pins delay} {
  set worst ""
  foreach path [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] $path]
    }
  }
  return $worst
}

set rows [open [setting COMPARE_OUT] w]
set report [setting COMPARE_PATHS]
file delete $report
foreach copy $copies {
  foreach {group patterns} $groups {
    set pins {}
    foreach pattern $patterns {
      foreach pin [get_pins -quiet $copy/$pattern] {
        lappend pins $pin
      }
    }
    foreach direction {input output} {
      set selected {}
      foreach pin $pins {
        if {[get_property $pin direction] eq $direction} {
          lappend selected $pin
        }
      }
      if {[llength $selected] == 0} {
        continue
      }
      foreach {delay check} {max setup min hold} {
        set worst [worst_path $selected $delay]
        if {$worst eq ""} {
          puts $rows [join [list $view $mode $corner $copy $group $direction $check - - - [llength $selected]] "\t"]
          continue
        }
        lassign $worst slack startpoint endpoint path
        puts $rows [join [list $view $mode $corner $copy $group $direction $check \
          [format %.4f $slack] $startpoint $endpoint [llength $selected]] "\t"]
        with_output_to_variable text {
          report_checks -through $selected -path_delay $delay -format full_clock_expanded -fields {slew cap}
        }
        set handle [open $report a]
        puts $handle "==== $view $mode $corner $copy $group $direction $check"
        puts $handle $text
        close $handle
      }
    }
  }
}
close $rows

# Single pins of the partition, each timed on its own
set pin_patterns [expr {[info exists ::env(COMPARE_PINS)] ? $::env(COMPARE_PINS) : ""}]
set pin_rows [open [setting COMPARE_PIN_OUT] w]
set pin_count 0
foreach copy $copies {
  foreach pattern $pin_patterns {
    set matched [get_pins -quiet $copy/$pattern]
    if {[llength $matched] == 0} {
      puts "FAIL model compare: no pin $copy/$pattern"
      exit 1
    }
    foreach pin $matched {
      set name [string range [get_full_name $pin] [string length $copy/] end]
      set direction [get_property $pin direction]
      foreach {delay check} {max setup min hold} {
        set worst [worst_path $pin $delay]
        if {$worst eq ""} {
          puts $pin_rows [join [list $view $mode $corner $copy $name $direction $check - - -] "\t"]
          continue
        }
        lassign $worst slack startpoint endpoint
        puts $pin_rows [join [list $view $mode $corner $copy $name $direction $check \
          [format %.4f $slack] $startpoint $endpoint] "\t"]
      }
      incr pin_count
    }
  }
}
close $pin_rows
if {$pin_patterns ne ""} {
  puts "compare: $pin_count single pins timed ($pin_patterns)"
}
puts "PASS model compare: $view $mode $corner written"
