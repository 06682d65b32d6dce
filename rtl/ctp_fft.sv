// FFT, 128 points, radix-2 delay feedback

module ctp_fft (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               test_enable,

  input  logic               advance,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,

  output logic               out_advance,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im
);

  logic               stage_advance [8];
  logic signed [15:0] stage_re [8];
  logic signed [15:0] stage_im [8];

  assign stage_advance[0] = advance;
  assign stage_re[0] = in_re;
  assign stage_im[0] = in_im;

  for (genvar stage = 0; stage < 7; stage++) begin : g_stage
    ctp_fft_stage #(
      .STAGE (stage)
    ) u_stage (
      .clk          (clk),
      .rst_n        (rst_n),
      .clear        (clear),
      .test_enable  (test_enable),
      .advance      (stage_advance[stage]),
      .in_re        (stage_re[stage]),
      .in_im        (stage_im[stage]),
      .next_advance (stage_advance[stage+1]),
      .out_re       (stage_re[stage+1]),
      .out_im       (stage_im[stage+1])
    );
  end

  assign out_advance = stage_advance[7];
  assign out_re = stage_re[7];
  assign out_im = stage_im[7];

endmodule
