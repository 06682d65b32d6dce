// Stack bank, 256x48 single port

module ctp_sram_1p (
  input  logic        clk,
  input  logic        rst_n,

  // functional port, driven from registers
  input  logic        read,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [47:0] write_data,
  output logic [47:0] read_data,

  // memory BIST, driven from registers
  input  logic        bist_en,
  input  logic        bist_we,
  input  logic        bist_re,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic [3:0]  bist_en_history;
  logic        guard;
  logic        macro_men;
  logic        macro_bist_men;
  logic        macro_bist_en;
  logic [47:0] macro_dout;
  logic        bist_read_done;
  logic        bist_expect;
  logic        bist_compare;
  logic        bist_compare_expect;

  // Hold off every access for two cycles on each side of a BIST_EN change
  // The macro forbids any access one cycle before and after BIST_EN moves,
  // so BIST_EN reaches the macro two cycles after bist_en and all enables
  // are forced low while the history differs.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_history <= '0;
    end else begin
      bist_en_history <= {bist_en_history[2:0], bist_en};
    end
  end

  assign macro_bist_en = bist_en_history[1];
  assign guard = (bist_en != bist_en_history[0])
               | (bist_en_history[0] != bist_en_history[1])
               | (bist_en_history[1] != bist_en_history[2])
               | (bist_en_history[2] != bist_en_history[3]);
  assign macro_men = (read | write) & ~guard & ~macro_bist_en;
  assign macro_bist_men = (bist_we | bist_re) & ~guard & macro_bist_en;

  RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_men),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (addr),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({48{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (macro_bist_en),
    .A_BIST_MEN  (macro_bist_men),
    .A_BIST_WEN  (bist_we),
    .A_BIST_REN  (bist_re),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  ({48{bist_data}}),
    .A_BIST_BM   ({48{1'b1}})
  );

  // Capture read data at the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_read_done <= 1'b0;
      bist_expect <= 1'b0;
    end else begin
      bist_read_done <= macro_bist_men & bist_re;
      bist_expect <= bist_data;
    end
  end

  // Capture every cycle, with no logic before the flops, because the
  // output holds its last read and leaves little of the cycle.
  always_ff @(posedge clk) begin
    read_data <= macro_dout;
  end

  // Compare BIST reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_compare <= 1'b0;
      bist_compare_expect <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      bist_compare <= bist_read_done;
      bist_compare_expect <= bist_expect;
      if (bist_clear) begin
        bist_fail <= 1'b0;
      end else if (bist_compare && (read_data != {48{bist_compare_expect}})) begin
        bist_fail <= 1'b1;
      end
    end
  end

  // Check the macro access rules
`ifndef SYNTHESIS
  // Hold the checks off until a reset has acted, because a random start
  // leaves the registers unknown until then
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  a_read_write_apart: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !(read && write));
  a_bist_en_quiet: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
      (macro_bist_en != $past(macro_bist_en)) |-> !(macro_men || macro_bist_men) && !$past(macro_men || macro_bist_men));
`endif

endmodule
