# Top-level constraints

# The mode files set ctp_mode to func, bist or shift before sourcing this one.
if {![info exists ctp_mode]} {
    error "constraints: source ctp_top.func.sdc, ctp_top.bist.sdc or ctp_top.shift.sdc"
}

# Clocks
if {$ctp_mode eq "shift"} {
    set core_period 40.0
    set fab_period 40.0
    set tck_period 40.0
} else {
    set core_period 7.142
    set fab_period 14.285
    set tck_period 50.0
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fab_clk -period $fab_period [get_ports fab_clk]
create_clock -name tck -period $tck_period [get_ports tck]

# Uncertainty
if {$ctp_mode eq "shift"} {
    set_clock_uncertainty -setup 1.2 [get_clocks {core_clk fab_clk tck}]
} else {
    set_clock_uncertainty -setup 0.2 [get_clocks core_clk]
    set_clock_uncertainty -setup 0.429 [get_clocks fab_clk]
    set_clock_uncertainty -setup 1.5 [get_clocks tck]
}
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk fab_clk tck}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Mode
if {$ctp_mode eq "shift"} {
    # Bypass the reset synchronizers. scan_en is left free, so that its tree
    # settles within the tester cycle between the last shift and the
    # capture edge, and both the scan and the functional input of every
    # flop are timed at the tester clock.
    set_case_analysis 1 [get_ports test_mode]

    # Hold the resets released while the chains shift, because an asserted
    # reset clears the flops of its domain through the test-mode bypass.
    set_case_analysis 1 [get_ports core_rst_n]
    set_case_analysis 1 [get_ports fab_rst_n]
    set_case_analysis 1 [get_ports trst_n]
} else {
    # Hold scan off in the functional and BIST modes, where the scan path
    # and the reset bypass are never selected.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}
if {$ctp_mode eq "bist"} {
    # Hold every partition in BIST. The partitions register bist_en before
    # use, so only the spine's own path into the pin goes untimed here, and
    # the functional mode times it.
    set_case_analysis 1 [get_pins u_part*/bist_en]
}

# Port driver and load
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fab_outside [at_mean_arrival fab_clk]
set tck_outside [at_mean_arrival tck]
if {$ctp_mode eq "shift"} {
    set camera_budget 16.0
    set depth_budget 16.0
    set ahb_budget 16.0
    set tap_budget 16.0
    set scan_budget 16.0
    set scan_enable_budget 4.0
} else {
    set camera_budget 3.2
    set depth_budget 2.9
    set ahb_budget 7.0
    set tap_budget 20.0
}

# Camera stream (core_clk)
set camera_inputs [get_ports {cam_valid cam_first cam_data[*]}]
set_input_delay {*}$core_outside -max $camera_budget $camera_inputs
set_input_delay {*}$core_outside -min 0.0 $camera_inputs
set_output_delay {*}$core_outside -max $camera_budget [get_ports cam_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports cam_ready]

# Depth stream (core_clk)
set depth_outputs [get_ports {dep_valid dep_last dep_data[*]}]
set_input_delay {*}$core_outside -max $depth_budget [get_ports dep_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports dep_ready]
set_output_delay {*}$core_outside -max $depth_budget $depth_outputs
set_output_delay {*}$core_outside -min 0.0 $depth_outputs

# AHB-Lite (fab_clk)
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fab_outside -max $ahb_budget $ahb_inputs
set_input_delay {*}$fab_outside -min 0.0 $ahb_inputs
set_output_delay {*}$fab_outside -max $ahb_budget $ahb_outputs
set_output_delay {*}$fab_outside -min 0.0 $ahb_outputs

# The bus reset resets the slave directly and the bus releases it
# synchronously, so its release is timed as a fab_clk input within the
# AHB budget (recovery and removal at the slave's flops).
if {$ctp_mode ne "shift"} {
    set_input_delay {*}$fab_outside -max $ahb_budget [get_ports fab_rst_n]
    set_input_delay {*}$fab_outside -min 0.0 [get_ports fab_rst_n]
}

# TAP (tck)
# The release of trst_n is timed as a TCK-synchronous input, so that the
# first TCK edge after it is safe.
set tap_inputs [get_ports {tms tdi}]
if {$ctp_mode ne "shift"} {
    lappend tap_inputs [get_ports trst_n]
}
set_input_delay {*}$tck_outside -max $tap_budget $tap_inputs
set_input_delay {*}$tck_outside -min 0.0 $tap_inputs
set_output_delay {*}$tck_outside -max $tap_budget [get_ports tdo]
set_output_delay {*}$tck_outside -min 0.0 [get_ports tdo]

# Scan
if {$ctp_mode eq "shift"} {
    set_input_delay {*}$core_outside -max $scan_budget [get_ports {scan_in[*]}]
    set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[*]}]
    set_output_delay {*}$core_outside -max $scan_budget [get_ports {scan_out[*]}]
    set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]

    # The tester sets scan_en within a tenth of its cycle, because the
    # falling-edge TAP flops capture half a cycle after the edge that
    # launches it.
    set_input_delay {*}$core_outside -max $scan_enable_budget [get_ports scan_en]
    set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]
} else {
    # Time the scan inputs and outputs at half the core cycle. They carry no
    # data outside the shift mode, but a budget keeps the chain heads and
    # tails timed, where a bound alone left them without a clocked start.
    set_input_delay {*}$core_outside -max [expr {0.5 * $core_period}] [get_ports {scan_in[*]}]
    set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[*]}]
    set_output_delay {*}$core_outside -max [expr {0.5 * $core_period}] [get_ports {scan_out[*]}]
    set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]
}

# Asynchronous resets
if {$ctp_mode ne "shift"} {
    set core_reset_sync [get_cells u_core_reset_sync.sync_*]
    # Bound the raw core reset to one core cycle at the two flops of its
    # synchronizer. With the test-mode bypass off these are its only
    # timed loads, and a hold check means nothing for an input that no
    # clock launches.
    set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n] -to $core_reset_sync
    set_false_path -hold -from [get_ports core_rst_n] -to $core_reset_sync
}

# Clock-domain crossings
# Every crossing below is bounded to one core_clk period from the registers
# that launch it to those that capture it, and has no hold check, because
# hold means nothing between asynchronous clocks. Scan paths between the
# domains stay timed as ordinary paths, since they carry data only in the
# shift mode.
if {$ctp_mode ne "shift"} {
    set request_sync [get_cells u_reg_bridge.u_sync_request.sync_meta*]
    # Bound the AHB request at the first stage of its synchronizer.
    set_max_delay $core_period -ignore_clock_latency -from [get_cells u_ahb_slave.request*] -to $request_sync
    set_false_path -hold -from [get_cells u_ahb_slave.request*] -to $request_sync

    set ahb_command [get_cells u_ahb_slave.cross_*]
    # Bound the AHB address, write data and direction at every core_clk
    # register that reads them: the tables, the table read ports, the
    # register bridge and the control registers, CTRL.RAW of revision 1.3
    # among them. They stand still from before the request rises until the
    # acknowledge returns, and the core reads them only behind the
    # synchronized request.
    set_max_delay $core_period -ignore_clock_latency -from $ahb_command -to [get_clocks core_clk]
    set_false_path -hold -from $ahb_command -to [get_clocks core_clk]

    set bridge_flags [get_cells {u_reg_bridge.acknowledge* u_reg_bridge.busy* u_reg_bridge.core_alive*}]
    set slave_sync [get_cells u_ahb_slave.u_sync_*.sync_meta*]
    # Bound the acknowledge, the busy flag and the core's reset state at
    # the first stages of the AHB slave's synchronizers.
    set_max_delay $core_period -ignore_clock_latency -from $bridge_flags -to $slave_sync
    set_false_path -hold -from $bridge_flags -to $slave_sync

    set read_data [get_cells u_ahb_slave.ahb_hrdata*]
    # Bound the held read data at the slave's read data register. It stands
    # still from before the acknowledge rises until the next request, and
    # the slave loads it only behind the synchronized acknowledge.
    set_max_delay $core_period -ignore_clock_latency -from [get_cells u_reg_bridge.read_hold*] -to $read_data
    set_false_path -hold -from [get_cells u_reg_bridge.read_hold*] -to $read_data

    set bist_request_sync [get_cells u_bist.u_sync_request.sync_meta*]
    # Bound the TAP's BIST request at the first stage of its synchronizer.
    set_max_delay $core_period -ignore_clock_latency -from [get_cells u_tap.bist_request*] -to $bist_request_sync
    set_false_path -hold -from [get_cells u_tap.bist_request*] -to $bist_request_sync

    set bist_state [get_cells {u_bist.busy* u_bist.done*}]
    set tap_sync [get_cells {u_tap.u_sync_busy.sync_meta* u_tap.u_sync_done.sync_meta*}]
    # Bound the BIST busy and done flags at the first stages of the TAP's
    # synchronizers.
    set_max_delay $core_period -ignore_clock_latency -from $bist_state -to $tap_sync
    set_false_path -hold -from $bist_state -to $tap_sync

    set tap_shift [get_cells u_tap.dr_shift*]
    # Bound the BIST fail flags at the TAP's data register. They stand still
    # once done is set, and the TAP captures them only while the
    # synchronized done is high.
    set_max_delay $core_period -ignore_clock_latency -from [get_cells u_bist.fail*] -to $tap_shift
    set_false_path -hold -from [get_cells u_bist.fail*] -to $tap_shift
}
