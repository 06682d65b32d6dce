// SRAM models with read data faults

`timescale 1ns/1ps

package ctp_sram_faults;

  // Return 5p + m for an instance path that names partition p and its bank
  // macro m (g_bank[m]) or reorder buffer (m = 4), else -1. Netlists and the
  // mutated design flatten the path into escaped names such as u_u_part2 or
  // u_part2.u_banks.g_bank[2].u_sram.u_macro, which keep these parts.
  function automatic int macro_number(string path);
    int part;
    int macro;
    part = -1;
    macro = -1;
    for (int i = 0; i + 7 < path.len(); i++) begin
      if (path.substr(i, i + 3) == "part" && path.getc(i + 4) inside {["0":"3"]} && path.getc(i + 5) == ".")
        part = path.getc(i + 4) - "0";
      if (path.substr(i, i + 6) == "g_bank[" && path.getc(i + 7) inside {["0":"3"]})
        macro = path.getc(i + 7) - "0";
      if (path.substr(i, i + 7) == "reorder.")
        macro = 4;
    end
    return (part < 0 || macro < 0) ? -1 : 5 * part + macro;
  endfunction

  // Return 1 when the comma-separated list of +sram_stuck0 holds the number
  function automatic bit stuck(int macro);
    string text;
    int value;
    bit digits;
    if (macro < 0 || !$value$plusargs("sram_stuck0=%s", text))
      return 1'b0;
    value = 0;
    digits = 1'b0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i < text.len() && text.getc(i) inside {["0":"9"]}) begin
        value = 10 * value + (text.getc(i) - "0");
        digits = 1'b1;
      end else begin
        if (digits && value == macro)
          return 1'b1;
        value = 0;
        digits = 1'b0;
      end
    end
    return 1'b0;
  endfunction

endpackage

// Stack bank, read data bit 29 stuck at 0 when listed
module RM_IHPSG13_1P_256x48_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [47:0] A_DIN,
  input         A_DLY,
  output [47:0] A_DOUT,
  input  [47:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [47:0] A_BIST_DIN,
  input  [47:0] A_BIST_BM
);

  wire  [47:0] core_dout;
  logic [47:0] stuck_low = '0;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (48),
    .P_ADDR_WIDTH (8)
  ) u_core (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (core_dout),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  assign A_DOUT = core_dout & ~stuck_low;

  initial begin
    if (ctp_sram_faults::stuck(ctp_sram_faults::macro_number($sformatf("%m")))) begin
      stuck_low[29] = 1'b1;
      $display("%m: read data bit 29 stuck at 0");
    end
  end

endmodule

// Reorder buffer, port B read data bit 21 stuck at 0 when listed
module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM,
  input         B_CLK,
  input         B_MEN,
  input         B_WEN,
  input         B_REN,
  input  [7:0]  B_ADDR,
  input  [31:0] B_DIN,
  input         B_DLY,
  output [31:0] B_DOUT,
  input  [31:0] B_BM,
  input         B_BIST_CLK,
  input         B_BIST_EN,
  input         B_BIST_MEN,
  input         B_BIST_WEN,
  input         B_BIST_REN,
  input  [7:0]  B_BIST_ADDR,
  input  [31:0] B_BIST_DIN,
  input  [31:0] B_BIST_BM
);

  wire  [31:0] core_b_dout;
  logic [31:0] stuck_low = '0;

  SRAM_2P_behavioral_bm_bist #(
    .P_DATA_WIDTH (32),
    .P_ADDR_WIDTH (8)
  ) u_core (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (A_DOUT),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM),
    .B_CLK       (B_CLK),
    .B_MEN       (B_MEN),
    .B_WEN       (B_WEN),
    .B_REN       (B_REN),
    .B_ADDR      (B_ADDR),
    .B_DLY       (B_DLY),
    .B_DIN       (B_DIN),
    .B_DOUT      (core_b_dout),
    .B_BM        (B_BM),
    .B_BIST_CLK  (B_BIST_CLK),
    .B_BIST_EN   (B_BIST_EN),
    .B_BIST_MEN  (B_BIST_MEN),
    .B_BIST_WEN  (B_BIST_WEN),
    .B_BIST_REN  (B_BIST_REN),
    .B_BIST_ADDR (B_BIST_ADDR),
    .B_BIST_DIN  (B_BIST_DIN),
    .B_BIST_BM   (B_BIST_BM)
  );

  assign B_DOUT = core_b_dout & ~stuck_low;

  initial begin
    if (ctp_sram_faults::stuck(ctp_sram_faults::macro_number($sformatf("%m")))) begin
      stuck_low[21] = 1'b1;
      $display("%m: port B read data bit 21 stuck at 0");
    end
  end

endmodule
