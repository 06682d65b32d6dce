# Setup slack through the candidate points of the revision 1.3 patch

foreach name {ECO_TIMING_NETLIST ECO_TIMING_SPEF ECO_TIMING_LIBS ECO_TIMING_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL eco-candidates: $name is not set"
    exit 1
  }
}

# Load the 1.2 top at the slow corner with sign-off's parasitics
suppress_message STA 1212
foreach lib $::env(ECO_TIMING_LIBS) {
  read_liberty $lib
}
read_verilog $::env(ECO_TIMING_NETLIST)
link_design ctp_top
read_spef $::env(ECO_TIMING_SPEF)
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(ECO_TIMING_SDC)

# Report the worst path through each pin of a candidate
proc through {label pins} {
  foreach pin $pins {
    set paths [find_timing_paths -through [get_pins $pin] -path_delay max -group_path_count 1]
    if {[llength $paths] == 0} {
      puts "FAIL eco-candidates: no path through $pin"
      exit 1
    }

    # Take the worst over the path groups (clocks and the crossing bounds)
    set slack ""
    foreach path $paths {
      if {$slack eq "" || [get_property $path slack] < $slack} {
        set slack [get_property $path slack]
        set end [get_full_name [get_property $path endpoint]]
      }
    }
    puts [format "eco-candidates: %-22s %-14s setup slack %7.3f ns at %s" $label $pin $slack $end]
  }
}

# Data input of frame_bg, behind the table read multiplexer
through "frame_bg data" {_25146_/A2 _25150_/A2 _25144_/A2 _25148_/A2}

# Load select of frame_bg
through "frame_bg select" {_25136_/A1 _25140_/A1 _25146_/A1 _25148_/A1 _25151_/A1 _25158_/A1 _25133_/A2 _16843_/B _25161_/A1}

# After frame_bg, into the subtraction and its saturation
through "after frame_bg" {_25672_/A _25685_/A _25756_/B}

# CTRL read data bit 1: the table read side and the side path
through "read data, table side" {_17354_/A1}
through "read data, side path" {_17355_/A_N}

# Update skip and the TAP's ID bits
through "skip at first beat" {_27564_/A2}
through "ID bit 28 capture" {_27438_/C1}
through "ID bit 29" {_27440_/Y}
puts "eco-candidates: done"
