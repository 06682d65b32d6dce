# Timing view loaded on its own

set library $::env(VIEWS_LIBERTY)
set cell $::env(VIEWS_CELL)
set clock $::env(VIEWS_CLOCK)
if {[info commands read_lef] ne ""} {
  set tool "the layout tool"
} else {
  set tool "OpenSTA"
}

proc fail {message} {
  puts "FAIL views-liberty: $message"
  exit 1
}

# Read the view and link one instance of it
if {[catch {read_liberty $library} message]} {
  fail "[file tail $library] does not read in $tool: $message"
}
if {[llength [get_lib_cells -quiet */$cell]] != 1} {
  fail "[file tail $library] holds no single cell $cell"
}
set wrapper $::env(VIEWS_WRAPPER)
set handle [open $wrapper w]
puts $handle "module views_wrapper ();\n  $cell u_view ();\nendmodule"
close $handle
read_verilog $wrapper
link_design views_wrapper
set clock_pin [get_pins u_view/$clock]

# Check the arcs of each named pin
# Inputs need a setup and a hold arc from the clock pin, outputs a clock to
# output arc.
foreach pattern $::env(VIEWS_LIBERTY_PINS) {
  set pins [get_pins -quiet u_view/$pattern]
  if {[llength $pins] == 0} {
    fail "[file tail $library] has no pin $pattern"
  }
  foreach pin $pins {
    set roles {}
    foreach edge [get_timing_edges -from $clock_pin -to $pin] {
      lappend roles [string range [get_full_name $edge] [string length "[get_full_name $clock_pin] -> [get_full_name $pin] "] end]
    }
    if {[get_property $pin direction] eq "input"} {
      set needed {setup hold}
    } else {
      set needed {{Reg Clk to Q}}
    }
    foreach role $needed {
      if {[lsearch -exact $roles $role] < 0} {
        fail "[file tail $library]: [get_full_name $pin] has no $role arc from $clock (arcs: [join $roles {, }])"
      }
    }
  }
  if {[get_property [lindex $pins 0] direction] eq "input"} {
    set arcs "setup and hold"
  } else {
    set arcs "clock-to-output"
  }
  puts "views-liberty: [file tail $library] in $tool, [llength $pins] $pattern with $arcs arcs"
}
puts "PASS views-liberty: [file tail $library] loads in $tool"
