`verilator_config

// The strap passes through the partition unused, and scan
// chains are stitched in layout.
lint_off -rule UNUSEDSIGNAL -file "*/ctp_part.sv" -match "*'part_id'*"
lint_off -rule UNUSEDSIGNAL -file "*/ctp_part.sv" -match "*'scan_in'*"

// The port A read data of the reorder macro is never used.
lint_off -rule PINCONNECTEMPTY -file "*/ctp_sram_2p.sv" -match "*'A_DOUT'*"

// Assertions name the reset in their disable condition.
lint_off -rule SYNCASYNCNET -file "*/ctp_part.sv" -match "*rst_n*"

// The shared package also holds the top's constants.
lint_off -rule UNUSEDPARAM -file "*/ctp_pkg.sv"

// Kit models are linted by their supplier.
lint_off -file "*/ihp-sg13g2/libs.ref/*"
lint_off -rule SPECIFYIGN
