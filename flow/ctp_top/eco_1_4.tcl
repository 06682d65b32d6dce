# Revision 1.4 metal-only patch of the routed 1.3 top

# Read data without reset
# The reset pins of read_hold move from the core reset tree to the tie-high
# cells of the spare groups beside them.
foreach flop {
  u_reg_bridge.read_hold[5]$_DFFE_PP0P_ u_reg_bridge.read_hold[6]$_DFFE_PP0P_
  u_reg_bridge.read_hold[7]$_DFFE_PP0P_ u_reg_bridge.read_hold[20]$_DFFE_PP0P_
  u_reg_bridge.read_hold[22]$_DFFE_PP0P_ u_reg_bridge.read_hold[23]$_DFFE_PP0P_
  u_reg_bridge.read_hold[24]$_DFFE_PP0P_ u_reg_bridge.read_hold[25]$_DFFE_PP0P_
  u_reg_bridge.read_hold[26]$_DFFE_PP0P_ u_reg_bridge.read_hold[27]$_DFFE_PP0P_
  u_reg_bridge.read_hold[30]$_DFFE_PP0P_
} {
  eco_connect $flop RESET_B spare_43_high
}
foreach flop {
  u_reg_bridge.read_hold[0]$_DFFE_PP0P_ u_reg_bridge.read_hold[1]$_DFFE_PP0P_
  u_reg_bridge.read_hold[2]$_DFFE_PP0P_ u_reg_bridge.read_hold[3]$_DFFE_PP0P_
  u_reg_bridge.read_hold[4]$_DFFE_PP0P_ u_reg_bridge.read_hold[8]$_DFFE_PP0P_
  u_reg_bridge.read_hold[9]$_DFFE_PP0P_ u_reg_bridge.read_hold[17]$_DFFE_PP0P_
  u_reg_bridge.read_hold[18]$_DFFE_PP0P_ u_reg_bridge.read_hold[19]$_DFFE_PP0P_
  u_reg_bridge.read_hold[21]$_DFFE_PP0P_ u_reg_bridge.read_hold[28]$_DFFE_PP0P_
  u_reg_bridge.read_hold[29]$_DFFE_PP0P_ u_reg_bridge.read_hold[31]$_DFFE_PP0P_
} {
  eco_connect $flop RESET_B spare_45_high
}
foreach flop {
  u_reg_bridge.read_hold[10]$_DFFE_PP0P_ u_reg_bridge.read_hold[11]$_DFFE_PP0P_
  u_reg_bridge.read_hold[12]$_DFFE_PP0P_ u_reg_bridge.read_hold[13]$_DFFE_PP0P_
  u_reg_bridge.read_hold[14]$_DFFE_PP0P_ u_reg_bridge.read_hold[15]$_DFFE_PP0P_
  u_reg_bridge.read_hold[16]$_DFFE_PP0P_
} {
  eco_connect $flop RESET_B spare_51_high
}

# Fail flags without reset
foreach flop {
  u_bist.fail[0]$_DFFE_PP0P_ u_bist.fail[1]$_DFFE_PP0P_ u_bist.fail[2]$_DFFE_PP0P_
  u_bist.fail[3]$_DFFE_PP0P_ u_bist.fail[4]$_DFFE_PP0P_ u_bist.fail[5]$_DFFE_PP0P_
  u_bist.fail[6]$_DFFE_PP0P_ u_bist.fail[7]$_DFFE_PP0P_ u_bist.fail[8]$_DFFE_PP0P_
  u_bist.fail[9]$_DFFE_PP0P_
} {
  eco_connect $flop RESET_B spare_62_high
}
foreach flop {
  u_bist.fail[10]$_DFFE_PP0P_ u_bist.fail[11]$_DFFE_PP0P_ u_bist.fail[12]$_DFFE_PP0P_
  u_bist.fail[13]$_DFFE_PP0P_ u_bist.fail[14]$_DFFE_PP0P_ u_bist.fail[15]$_DFFE_PP0P_
  u_bist.fail[16]$_DFFE_PP0P_ u_bist.fail[17]$_DFFE_PP0P_ u_bist.fail[18]$_DFFE_PP0P_
  u_bist.fail[19]$_DFFE_PP0P_
} {
  eco_connect $flop RESET_B spare_64_high
}

# BIST_FAIL read while done is set
# The address decode of BIST_FAIL (net _03765_) is gated with done, which
# three buffers carry west from the BIST controller along the spine.
eco_connect spare_62_1 A u_bist.done
eco_connect spare_62_1 X eco14_done_east
eco_connect spare_56_1 A eco14_done_east
eco_connect spare_56_1 X eco14_done_middle
eco_connect spare_50_1 A eco14_done_middle
eco_connect spare_50_1 X eco14_done_west
eco_connect spare_45_8 A _03765_
eco_connect spare_45_8 B eco14_done_west
eco_connect spare_45_8 X eco14_fail_select
eco_connect _17602_ A eco14_fail_select
eco_connect _18639_ B eco14_fail_select
eco_connect _18821_ A eco14_fail_select

# Stack release after the last frame
# _11741_ is the release strobe (pending and count zero). The strobe that
# releases a stack and clears the pending flag also needs the frame count of
# the stack to be 128; the count keeps the original strobe, so it stops at
# zero while it waits.
eco_connect spare_20_10 A0 u_sequencer.frames_written\[0\]\[7\]
eco_connect spare_20_10 A1 u_sequencer.frames_written\[1\]\[7\]
eco_connect spare_20_10 S u_sequencer.release_stack
eco_connect spare_20_10 X eco14_stack_written
eco_connect spare_20_8 A _11741_
eco_connect spare_20_8 B eco14_stack_written
eco_connect spare_20_8 X eco14_release_now
eco_connect spare_20_9 A _02562_
eco_connect spare_20_9 B eco14_release_now
eco_connect spare_20_9 X eco14_release_keep_n
eco_connect _27510_ A2 eco14_release_keep_n
eco_connect _25029_ A1 eco14_release_now
eco_connect _27074_ A1 eco14_release_now
