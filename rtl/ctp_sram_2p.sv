// Reorder buffer, 256x32 two port

module ctp_sram_2p (
  input  logic        clk,
  input  logic        rst_n,

  // port A writes, driven from registers
  input  logic        write,
  input  logic [7:0]  write_addr,
  input  logic [31:0] write_data,

  // port B reads, driven from registers
  input  logic        read,
  input  logic [7:0]  read_addr,
  output logic [31:0] read_data,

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
  logic        macro_bist_en;
  logic        macro_a_men;
  logic        macro_b_men;
  logic        macro_a_bist_men;
  logic        macro_b_bist_men;
  logic [31:0] macro_b_dout;
  logic        bist_read_done;
  logic        bist_expect;
  logic        bist_compare;
  logic        bist_compare_expect;

  // Hold off both ports for two cycles on each side of a BIST_EN change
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
  assign macro_a_men = write & ~guard & ~macro_bist_en;
  assign macro_b_men = read & ~guard & ~macro_bist_en;
  assign macro_a_bist_men = bist_we & ~guard & macro_bist_en;
  assign macro_b_bist_men = bist_re & ~guard & macro_bist_en;

  // BIST writes through port A and reads through port B
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_a_men),
    .A_WEN       (1'b1),
    .A_REN       (1'b0),
    .A_ADDR      (write_addr),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (macro_bist_en),
    .A_BIST_MEN  (macro_a_bist_men),
    .A_BIST_WEN  (1'b1),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  ({32{bist_data}}),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (macro_b_men),
    .B_WEN       (1'b0),
    .B_REN       (1'b1),
    .B_ADDR      (read_addr),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (macro_b_dout),
    .B_BM        (32'd0),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (macro_bist_en),
    .B_BIST_MEN  (macro_b_bist_men),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b1),
    .B_BIST_ADDR (bist_addr),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // Capture port B data at the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_read_done <= 1'b0;
      bist_expect <= 1'b0;
    end else begin
      bist_read_done <= macro_b_bist_men;
      bist_expect <= bist_data;
    end
  end

  // Capture every cycle, with no logic before the flops, because the
  // output holds its last read and leaves little of the cycle.
  always_ff @(posedge clk) begin
    read_data <= macro_b_dout;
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
      end else if (bist_compare && (read_data != {32{bist_compare_expect}})) begin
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

  a_same_word: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
      !(macro_a_men && macro_b_men && (write_addr == read_addr)));
  a_bist_en_quiet: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
      (macro_bist_en != $past(macro_bist_en))
      |-> !(macro_a_men || macro_b_men || macro_a_bist_men || macro_b_bist_men)
          && !$past(macro_a_men || macro_b_men || macro_a_bist_men || macro_b_bist_men));
`endif

endmodule
