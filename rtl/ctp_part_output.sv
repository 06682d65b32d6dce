// Partition separation, magnitude and output port

module ctp_part_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  input  logic        beat_issue,
  input  logic        beat_last,
  input  logic [31:0] read_data,
  output logic        space,
  output logic        quiet,

  input  logic        credit,
  output logic        out_valid,
  output logic [31:0] out_data,
  output logic        out_last
);

  localparam int DEPTH = 4;

  logic [5:1]         beat_valid;
  logic [5:1]         beat_last_delay;
  logic signed [15:0] first_re;
  logic signed [15:0] first_im;
  logic signed [15:0] second_re;
  logic signed [15:0] second_im;
  logic signed [15:0] a_re_half;
  logic signed [15:0] a_im_half;
  logic signed [15:0] b_re_half;
  logic signed [15:0] b_im_half;
  logic [15:0]        a_re_abs;
  logic [15:0]        a_im_abs;
  logic [15:0]        b_re_abs;
  logic [15:0]        b_im_abs;
  logic [15:0]        magnitude_a;
  logic [15:0]        magnitude_b;
  logic [32:0]        entry [DEPTH];
  logic [1:0]         read_pointer;
  logic [1:0]         write_pointer;
  logic [2:0]         fill;
  logic [2:0]         backlog;
  logic [3:0]         credits;
  logic               send;

  function automatic logic [15:0] absolute(input logic signed [15:0] value);
    return value[15] ? 16'(-value) : 16'(value);
  endfunction

  function automatic logic [15:0] estimate(input logic [15:0] re, input logic [15:0] im);
    logic [15:0] high;
    logic [15:0] low;
    high = (re > im) ? re : im;
    low = (re > im) ? im : re;
    return high + (low >> 2) + (low >> 3);
  endfunction

  // Follow each beat from its first port B read to the buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= '0;
    end else if (clear) begin
      beat_valid <= '0;
    end else begin
      beat_valid <= {beat_valid[4:1], beat_issue};
    end
  end

  always_ff @(posedge clk) begin
    beat_last_delay <= {beat_last_delay[4:1], beat_last};
  end

  // Hold Z[k] while Z[128 - k] is read
  always_ff @(posedge clk) begin
    if (beat_valid[3]) begin
      {first_re, first_im} <= read_data;
    end
  end

  // Separate the two pixels
  assign {second_re, second_im} = read_data;
  assign a_re_half = 16'((17'(first_re) + 17'(second_re)) >>> 1);
  assign a_im_half = 16'((17'(first_im) - 17'(second_im)) >>> 1);
  assign b_re_half = 16'((17'(first_im) + 17'(second_im)) >>> 1);
  assign b_im_half = 16'((17'(second_re) - 17'(first_re)) >>> 1);

  always_ff @(posedge clk) begin
    if (beat_valid[4]) begin
      a_re_abs <= absolute(a_re_half);
      a_im_abs <= absolute(a_im_half);
      b_re_abs <= absolute(b_re_half);
      b_im_abs <= absolute(b_im_half);
    end
  end

  // Estimate the magnitudes and buffer the beat
  assign magnitude_a = estimate(a_re_abs, a_im_abs);
  assign magnitude_b = estimate(b_re_abs, b_im_abs);

  always_ff @(posedge clk) begin
    if (beat_valid[5]) begin
      entry[write_pointer] <= {beat_last_delay[5], magnitude_b, magnitude_a};
    end
  end

  // Send while credits last
  assign send = (fill != 3'd0) && (credits != 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      fill <= '0;
      backlog <= '0;
      credits <= 4'(ctp_pkg::OUT_CREDITS);
      out_valid <= 1'b0;
      out_last <= 1'b0;
    end else if (clear) begin
      read_pointer <= '0;
      write_pointer <= '0;
      fill <= '0;
      backlog <= '0;
      credits <= 4'(ctp_pkg::OUT_CREDITS);
      out_valid <= 1'b0;
    end else begin
      if (beat_valid[5]) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (send) begin
        read_pointer <= read_pointer + 2'd1;
      end
      fill <= fill + {2'd0, beat_valid[5]} - {2'd0, send};
      backlog <= backlog + {2'd0, beat_issue} - {2'd0, send};
      credits <= credits + {3'd0, credit} - {3'd0, send};
      out_valid <= send;
      if (send) begin
        out_last <= entry[read_pointer][32];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      out_data <= entry[read_pointer][31:0];
    end
  end

  // Issue a beat only while the buffer can take it
  assign space = (backlog < 3'(DEPTH));
  assign quiet = (backlog == 3'd0);

`ifndef SYNTHESIS
  // Hold the checks off until a reset has acted, because a random start
  // leaves the registers unknown until then
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  a_buffer_room: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed || clear)
      beat_valid[5] |-> (fill < 3'(DEPTH)) || send);
  a_credit_limit: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed || clear)
      !(credit && (credits == 4'(ctp_pkg::OUT_CREDITS)) && !send));
`endif

endmodule
