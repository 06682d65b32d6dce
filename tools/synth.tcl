# Synthesis of one level

lassign $argv top file_list sdc out_dir threads
set black_boxes [lrange $argv 5 end]
set_thread_count $threads
file mkdir $out_dir

# Read the slow corner, macros last
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Read the technology for the wire estimate
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Bar cells that synthesis must not choose
# Scan flops, delay cells and the clock gates are placed by later steps or
# by the RTL itself, and sighold and the strong reset flop are barred by the
# platform as well.
set_dont_use {sg13g2_sdf* sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Keep every register of the RTL under its own name, in its own polarity
# The sign-off RTL comparison pairs registers by name and cannot follow
# registers that are joined, dropped as constant or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL
set sources [split [string trim [read [open $file_list]]] "\n"]
foreach black_box $black_boxes {
    read_rtl -blackbox $black_box
}
read_rtl -top $top -ignore_assertions {*}$sources
link_design $top

# Constrain
read_sdc -read_dir /opt/signoff $sdc

# Keep the clock gates that the RTL places
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# Synthesize
synthesize -stages $out_dir/stages
write_netlist $out_dir/netlist.v

# Report
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 20 -group_path_count 5 > $out_dir/paths.txt
report_wns > $out_dir/wns.txt
report_tns >> $out_dir/wns.txt
