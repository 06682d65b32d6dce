# Revision 1.3 metal-only patch of the routed top

# CTRL.RAW register
# Spare flop of group 39 beside bg_enable, reset with it by core_rst_n, and
# loaded from write data bit 1 while CTRL is written (net12826 is low then).
eco_connect spare_39_0 RESET_B reset_b_tree1_0_245_net
eco_connect spare_39_10 A0 net13846
eco_connect spare_39_10 A1 spare_39_0_scan
eco_connect spare_39_10 S net12826
eco_connect spare_39_10 X eco13_raw_next
eco_connect spare_39_0 D eco13_raw_next

# RAW fanout
# spare_39_0_scan keeps its scan link into bg_enable. Two buffers carry
# RAW west to the background unit and east to the read data.
eco_connect spare_39_1 A spare_39_0_scan
eco_connect spare_39_1 X eco13_raw_west
eco_connect spare_39_2 A spare_39_0_scan
eco_connect spare_39_2 X eco13_raw_east
eco_connect spare_35_1 A eco13_raw_west
eco_connect spare_35_1 X eco13_raw_far

# Fixed background at the first beat, east frame_bg bits
# The load select of frame_bg is gated, not its data, because the table
# read path into frame_bg has 0.10 ns of setup slack. Bits 1 to 3, 5, 7 to
# 9, 12 and 13 hold (select low) or load zero while RAW is set; bit 0
# loads only while RAW is clear.
eco_connect spare_35_9 A net13451
eco_connect spare_35_9 B eco13_raw_west
eco_connect spare_35_9 X eco13_bg_hold_east
eco_connect spare_35_2 A eco13_bg_hold_east
eco_connect spare_35_2 X eco13_bg_hold_east_far
foreach gate {_25136_ _25137_ _25140_ _25144_} {
  eco_connect $gate A1 eco13_bg_hold_east
}
foreach gate {_25148_ _25150_ _25151_ _25156_ _25158_} {
  eco_connect $gate A1 eco13_bg_hold_east_far
}
eco_connect spare_35_7 A net13451
eco_connect spare_35_7 B eco13_raw_west
eco_connect spare_35_7 Y eco13_bg_load_east
eco_connect _25133_ A2 eco13_bg_load_east

# Fixed background at the first beat, west frame_bg bits
# Bits 6, 10 and 11 hold or load zero as above, bit 4 loads only while RAW
# is clear, and bit 14 loads one while RAW is set.
eco_connect spare_27_9 A net10760
eco_connect spare_27_9 B eco13_raw_far
eco_connect spare_27_9 X eco13_bg_hold_west
foreach gate {_25146_ _25152_ _25154_} {
  eco_connect $gate A1 eco13_bg_hold_west
}
eco_connect spare_27_7 A net10760
eco_connect spare_27_7 B eco13_raw_far
eco_connect spare_27_7 Y eco13_bg_load_west
eco_connect _16843_ B eco13_bg_load_west
eco_connect _25161_ A1 eco13_bg_load_west
eco_connect spare_27_11 A1 net6106
eco_connect spare_27_11 A2 eco13_raw_far
eco_connect spare_27_11 B1 u_background.frame_bg\[14\]
eco_connect spare_27_11 Y eco13_bg_keep14
eco_connect _25161_ A2 eco13_bg_keep14

# Update skip
# receive_overwritten is set at the first beat while RAW is set.
eco_connect spare_37_10 A0 _14276_
eco_connect spare_37_10 A1 spare_37_low
eco_connect spare_37_10 S eco13_raw_west
eco_connect spare_37_10 X eco13_overwrite_match
eco_connect _27564_ A2 eco13_overwrite_match

# CTRL read data bit 1
# The term joins the read_hold[1] input on its side path, which has 0.5 ns
# of setup slack against 0.25 ns on the table read side.
eco_connect spare_45_6 A _03763_
eco_connect spare_45_6 B eco13_raw_east
eco_connect spare_45_6 Y eco13_read_raw_n
eco_connect spare_47_7 A eco13_read_raw_n
eco_connect spare_47_7 B net14165
eco_connect spare_47_7 Y eco13_read_raw
eco_connect spare_47_9 A net12504
eco_connect spare_47_9 B eco13_read_raw
eco_connect spare_47_9 X eco13_read_bit1
eco_connect _17355_ A_N eco13_read_bit1

# IDCODE version 2
# Bit 28 no longer loads one at Capture-DR, and bit 29 does.
eco_connect _27438_ C1 spare_63_low
eco_connect spare_63_9 A _14153_
eco_connect spare_63_9 B _14115_
eco_connect spare_63_9 X eco13_idcode_29
eco_connect u_tap.dr_shift\[29\]\$_DFFE_PN0P_ D eco13_idcode_29
