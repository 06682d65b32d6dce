rtl/ctp_sync2.sv
rtl/ctp_reset_sync.sv
rtl/ctp_spine_stage.sv
rtl/ctp_cam_input.sv
rtl/ctp_background.sv
rtl/ctp_dealer.sv
rtl/ctp_resample_table.sv
rtl/ctp_sequencer.sv
rtl/ctp_merge.sv
rtl/ctp_ahb_slave.sv
rtl/ctp_reg_bridge.sv
rtl/ctp_registers.sv
rtl/ctp_tap.sv
rtl/ctp_bist.sv
rtl/ctp_top.sv
