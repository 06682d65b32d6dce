# Partition constraints

# The mode files set ctp_mode to func, bist or shift before sourcing this one.
if {![info exists ctp_mode]} {
    error "constraints: source ctp_part.func.sdc, ctp_part.bist.sdc or ctp_part.shift.sdc"
}

# Clock
if {$ctp_mode eq "shift"} {
    set core_period 40.0
} else {
    set core_period 7.142
}
create_clock -name core_clk -period $core_period [get_ports core_clk]

# Uncertainty
if {$ctp_mode eq "shift"} {
    set_clock_uncertainty -setup 1.2 [get_clocks core_clk]
} else {
    set_clock_uncertainty -setup 0.2 [get_clocks core_clk]
}
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Mode
set macro_bist_pins [get_pins -hierarchical {*/A_BIST_EN */B_BIST_EN}]
if {$ctp_mode eq "shift"} {
    # Leave scan_en free, so that its tree settles within the tester cycle
    # between the last shift and the capture edge. Both the scan and the
    # functional input of every flop are then timed at the tester clock.
    set_case_analysis 1 [get_ports test_mode]

    # Hold the reset released while the chains shift. The top bypasses its
    # synchronizer in test mode, so an asserted reset would clear the chains.
    set_case_analysis 1 [get_ports core_rst_n]
} else {
    # Hold scan off in the functional and BIST modes, where the scan path
    # is never selected.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}
if {$ctp_mode eq "bist"} {
    # Put every macro in BIST. The macro views give these pins no arcs, so
    # both modes time the functional and the BIST ports of the macros alike.
    set_case_analysis 1 $macro_bist_pins
} elseif {$ctp_mode eq "func"} {
    # Keep every macro out of BIST, as in normal operation.
    set_case_analysis 0 $macro_bist_pins
}

# Port driver and load
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets count from the mean clock arrival at the registers. Every
# port meets a register of the top's spine across a channel, and the top
# takes 63% of the cycle for that register, its wire and the skew between
# the two clock trees.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set budget [expr {0.63 * $core_period}]

# Reset and strap
set control_inputs [get_ports {part_id[*]}]
if {$ctp_mode ne "shift"} {
    lappend control_inputs [get_ports core_rst_n]
}
set_input_delay {*}$outside -max $budget $control_inputs
set_input_delay {*}$outside -min 0.0 $control_inputs

# Write and read commands
set command_inputs [get_ports {wr_* rd_* clear}]
set_input_delay {*}$outside -max $budget $command_inputs
set_input_delay {*}$outside -min 0.0 $command_inputs

# Output stream
set stream_outputs [get_ports {out_valid out_last out_hold out_idle out_data[*]}]
set_input_delay {*}$outside -max $budget [get_ports out_credit]
set_input_delay {*}$outside -min 0.0 [get_ports out_credit]
set_output_delay {*}$outside -max $budget $stream_outputs
set_output_delay {*}$outside -min 0.0 $stream_outputs

# Memory BIST
set bist_inputs [get_ports {bist_en bist_we bist_re bist_clear bist_addr[*] bist_data*}]
set_input_delay {*}$outside -max $budget $bist_inputs
set_input_delay {*}$outside -min 0.0 $bist_inputs
set_output_delay {*}$outside -max $budget [get_ports {bist_fail[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {bist_fail[*]}]

# Scan
set_input_delay {*}$outside -max $budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
if {$ctp_mode eq "shift"} {
    set_input_delay {*}$outside -max $budget [get_ports scan_en]
    set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
}
