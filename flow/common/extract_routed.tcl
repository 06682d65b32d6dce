# Extraction of the routed wires

# Extract the routed wires with OpenROAD and read its parasitics back
# The layout tool's own extraction read under half of sign-off's wire and
# via resistance (2,688 against 5,673 kOhm over the partition), and the
# top's setup repair then left a path 0.1 ns short that it read with 2.2 ns
# to spare. OpenROAD extracts with the kit's rules as sign-off does. It
# cannot read the layout tool's database, so the routed design passes to
# it as DEF.
proc extract_routed {} {
  set folder [file join $::env(RESULTS_DIR) extract]
  file mkdir $folder
  write_def $folder/routed.def
  set lefs [concat [list $::env(TECH_LEF)] $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
  set script [open $folder/extract.tcl w]
  foreach lef $lefs {
    puts $script [list read_lef $lef]
  }
  puts $script [list read_def $folder/routed.def]
  puts $script "define_process_corner -ext_model_index 0 X"
  puts $script [list extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
  puts $script [list write_spef $folder/routed.spef]
  close $script
  exec openroad -no_init -threads $::env(NUM_CORES) -exit $folder/extract.tcl > $folder/extract.log 2>@1

  # Scale the capacitance for each corner as sign-off does, and read each
  # corner's parasitics into it
  foreach corner $::env(CORNERS) {
    set in [open $folder/routed.spef]
    set out [open $folder/routed_$corner.spef w]
    set scaled 0
    while {[gets $in line] >= 0} {
      if {!$scaled && [regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
        set line "*C_UNIT [expr {$value * $::env(CAP_SCALE_$corner)}] $unit"
        set scaled 1
      }
      puts $out $line
    }
    close $in
    close $out
    if {!$scaled} {
      utl::error FLW 953 "no C_UNIT line in the extracted parasitics"
    }
    read_spef -corner $corner $folder/routed_$corner.spef
    puts "extract: parasitics of $corner read, capacitance x $::env(CAP_SCALE_$corner)"
  }
}
