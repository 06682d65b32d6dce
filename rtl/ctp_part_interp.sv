// Partition resampling and window

module ctp_part_interp (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,

  input  logic               lane_valid,
  input  logic               lane_real,
  input  logic               lane_swap,
  input  logic               lane_top,
  input  logic [7:0]         lane_weight,
  input  logic [6:0]         lane_sample,
  input  logic               lane_last_pair,
  input  logic [23:0]        lane_bank0,
  input  logic [23:0]        lane_bank1,

  // FFT input, held until the next command
  output logic               fft_advance,
  output logic               fft_real,
  output logic               fft_last_pair,
  output logic signed [15:0] fft_re,
  output logic signed [15:0] fft_im,
  output logic               busy
);

  import ctp_part_tables::*;

  logic [23:0]        sample_low;
  logic [23:0]        sample_high;
  logic [3:0]         stage_valid;
  logic [3:0]         stage_real;
  logic signed [11:0] base_a;
  logic signed [11:0] base_b;
  logic signed [12:0] step_a;
  logic signed [12:0] step_b;
  logic [7:0]         weight;
  logic [6:0]         sample;
  logic [2:0]         real_flag;
  logic [2:0]         last_pair_flag;
  logic [14:0]        coefficient;
  logic signed [11:0] interp_base;
  logic signed [12:0] interp_step;
  logic signed [21:0] interp_product;
  logic signed [11:0] interp_sum;
  logic signed [11:0] resampled_a;
  logic signed [11:0] resampled_b;
  logic signed [11:0] window_input;
  logic signed [15:0] window_product;

  // Swap by i[0] so that the low sample is x[i]
  assign sample_low = lane_swap ? lane_bank1 : lane_bank0;
  assign sample_high = (lane_swap && !lane_top) ? lane_bank0 : lane_bank1;

  // Track commands through the four stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_real <= '0;
    end else if (clear) begin
      stage_valid <= '0;
      stage_real <= '0;
    end else begin
      stage_valid <= {stage_valid[2:0], lane_valid};
      stage_real <= {stage_real[2:0], lane_valid & lane_real};
    end
  end

  assign fft_advance = stage_valid[3];
  assign busy = |stage_real;

  // Form x[i] and x[i1] - x[i] for both pixels
  always_ff @(posedge clk) begin
    if (lane_valid) begin
      base_a <= sample_low[11:0];
      base_b <= sample_low[23:12];
      step_a <= {sample_high[11], sample_high[11:0]} - {sample_low[11], sample_low[11:0]};
      step_b <= {sample_high[23], sample_high[23:12]} - {sample_low[23], sample_low[23:12]};
      weight <= lane_weight;
      sample <= lane_sample;
      real_flag[0] <= lane_real;
      last_pair_flag[0] <= lane_last_pair;
    end
  end

  // Look up the window, zero for flush commands
  always_ff @(posedge clk) begin
    if (stage_valid[0]) begin
      coefficient <= real_flag[0] ? hann(sample) : 15'd0;
      real_flag[1] <= real_flag[0];
      last_pair_flag[1] <= last_pair_flag[0];
    end
  end

  // Interpolate pixel A, then pixel B, on one multiplier
  assign interp_base = stage_valid[0] ? base_a : base_b;
  assign interp_step = stage_valid[0] ? step_a : step_b;
  assign interp_product = $signed({1'b0, weight}) * interp_step;
  assign interp_sum = interp_base + 12'(interp_product >>> 8);

  always_ff @(posedge clk) begin
    if (stage_valid[0]) begin
      resampled_a <= interp_sum;
    end
    if (stage_valid[1]) begin
      resampled_b <= interp_sum;
    end
  end

  // Window pixel A, then pixel B, on one multiplier
  assign window_input = stage_valid[1] ? resampled_a : resampled_b;
  assign window_product = 16'((28'(window_input) * 28'($signed({1'b0, coefficient}))) >>> 12);

  always_ff @(posedge clk) begin
    if (stage_valid[1]) begin
      fft_re <= window_product;
    end
    if (stage_valid[2]) begin
      fft_im <= window_product;
      real_flag[2] <= real_flag[1];
      last_pair_flag[2] <= last_pair_flag[1];
    end
  end

  assign fft_real = real_flag[2];
  assign fft_last_pair = last_pair_flag[2];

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
      lane_valid |-> !stage_valid[0]);
`endif

endmodule
