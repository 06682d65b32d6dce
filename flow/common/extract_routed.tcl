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
  read_spef $folder/routed.spef
  puts "extract: parasitics of [file join $folder routed.spef] read"
}
