// FFT radix-2 delay-feedback stage

module ctp_fft_stage #(
  parameter int STAGE = 0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               test_enable,

  input  logic               advance,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,

  output logic               next_advance,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im
);

  import ctp_part_tables::*;

  localparam int SPAN = 64 >> STAGE;
  localparam int COUNT_BITS = 7 - STAGE;

  logic [COUNT_BITS-1:0] count;
  logic                  second_half;
  logic                  advance_clk;
  logic [31:0]           line [SPAN];
  logic signed [15:0]    delay_re;
  logic signed [15:0]    delay_im;
  logic signed [15:0]    sum_re;
  logic signed [15:0]    sum_im;
  logic signed [15:0]    difference_re;
  logic signed [15:0]    difference_im;
  logic signed [15:0]    stage_re;
  logic signed [15:0]    stage_im;

  // Count positions within the block of 2 * SPAN
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (clear) begin
      count <= '0;
    end else if (advance) begin
      count <= count + 1'b1;
    end
  end

  assign second_half = count[COUNT_BITS-1];

  // Clock the stage registers only on commands
  ctp_clock_gate u_advance_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (test_enable),
    .gated_clk   (advance_clk)
  );

  // Butterfly on the delay line output
  assign delay_re = line[SPAN-1][31:16];
  assign delay_im = line[SPAN-1][15:0];
  assign sum_re = 16'((17'(delay_re) + 17'(in_re)) >>> 1);
  assign sum_im = 16'((17'(delay_im) + 17'(in_im)) >>> 1);
  assign difference_re = 16'((17'(delay_re) - 17'(in_re)) >>> 1);
  assign difference_im = 16'((17'(delay_im) - 17'(in_im)) >>> 1);
  assign stage_re = second_half ? sum_re : delay_re;
  assign stage_im = second_half ? sum_im : delay_im;

  // Shift the delay line
  always_ff @(posedge advance_clk) begin
    line[0] <= second_half ? {difference_re, difference_im} : {in_re, in_im};
    for (int position = 1; position < SPAN; position++) begin
      line[position] <= line[position-1];
    end
  end

  if (STAGE <= 4) begin : g_twiddle

    logic [5-STAGE:0]   twiddle_step;
    logic [5:0]         twiddle_index;
    logic signed [15:0] held_re;
    logic signed [15:0] held_im;
    logic signed [15:0] twiddle_re;
    logic signed [15:0] twiddle_im;
    logic [4:1]         advance_delay;
    logic               product_clk;
    logic               real_clk;
    logic               imag_clk;
    logic signed [15:0] factor_cos;
    logic signed [15:0] factor_sin;
    logic signed [30:0] product_cos;
    logic signed [30:0] product_sin;
    logic signed [30:0] held_cos;
    logic signed [30:0] held_sin;
    logic signed [15:0] result_re;
    logic signed [15:0] result_im;

    // Pick the twiddle, 1 for the top half
    assign twiddle_step = count[COUNT_BITS-2:0];
    assign twiddle_index = second_half ? 6'd0 : 6'(twiddle_step) << STAGE;

    always_ff @(posedge advance_clk) begin
      held_re <= stage_re;
      held_im <= stage_im;
      twiddle_re <= twiddle_cos(twiddle_index);
      twiddle_im <= twiddle_sin(twiddle_index);
    end

    // Sequence the shared multipliers after each command
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        advance_delay <= '0;
      end else if (clear) begin
        advance_delay <= '0;
      end else begin
        advance_delay <= {advance_delay[3:1], advance};
      end
    end

    // Form the real part's products, then the imaginary part's
    // Commands are at least two cycles apart, so the held operands stay
    // put for both products.
    assign factor_cos = advance_delay[2] ? held_im : held_re;
    assign factor_sin = advance_delay[2] ? held_re : held_im;
    assign product_cos = factor_cos * twiddle_re;
    assign product_sin = factor_sin * twiddle_im;

    ctp_clock_gate u_product_gate (
      .clk         (clk),
      .enable      (advance_delay[1] | advance_delay[2]),
      .test_enable (test_enable),
      .gated_clk   (product_clk)
    );

    always_ff @(posedge product_clk) begin
      held_cos <= product_cos;
      held_sin <= product_sin;
    end

    // Scale by 2^-14
    assign result_re = 16'((32'(held_cos) + 32'(held_sin)) >>> 14);
    assign result_im = 16'((32'(held_cos) - 32'(held_sin)) >>> 14);

    ctp_clock_gate u_real_gate (
      .clk         (clk),
      .enable      (advance_delay[2]),
      .test_enable (test_enable),
      .gated_clk   (real_clk)
    );

    ctp_clock_gate u_imag_gate (
      .clk         (clk),
      .enable      (advance_delay[3]),
      .test_enable (test_enable),
      .gated_clk   (imag_clk)
    );

    always_ff @(posedge real_clk) begin
      out_re <= result_re;
    end

    always_ff @(posedge imag_clk) begin
      out_im <= result_im;
    end

    assign next_advance = advance_delay[4];

`ifndef SYNTHESIS
    // Hold the checks off until a reset has acted, because a random start
    // leaves the registers unknown until then
    logic checks_armed = 1'b0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        checks_armed <= 1'b1;
      end
    end

    a_command_spacing: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
        advance |-> !advance_delay[1]);
`endif

  end else begin : g_trivial

    logic advance_delay;

    // Rotate by -j in place of the twiddle multiply
    always_ff @(posedge advance_clk) begin
      if ((STAGE == 5) && !second_half && count[0]) begin
        out_re <= stage_im;
        out_im <= -stage_re;
      end else begin
        out_re <= stage_re;
        out_im <= stage_im;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        advance_delay <= 1'b0;
      end else if (clear) begin
        advance_delay <= 1'b0;
      end else begin
        advance_delay <= advance;
      end
    end

    assign next_advance = advance_delay;

  end

endmodule
