rtl/ctp_pkg.sv
rtl/ctp_part_tables.sv
rtl/ctp_clock_gate.sv
rtl/ctp_reset_retime.sv
rtl/ctp_sram_1p.sv
rtl/ctp_sram_2p.sv
rtl/ctp_part_write_buffer.sv
rtl/ctp_part_banks.sv
rtl/ctp_part_interp.sv
rtl/ctp_fft_stage.sv
rtl/ctp_fft.sv
rtl/ctp_part_reorder.sv
rtl/ctp_part_output.sv
rtl/ctp_part.sv
