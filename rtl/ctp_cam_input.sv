// Camera stream input

module ctp_cam_input (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cam_valid,
  output logic        cam_ready,
  input  logic [47:0] cam_data,
  input  logic        cam_first,

  input  logic [1:0]  stack_busy,
  input  logic        bist_block,
  input  logic        datapath_clear,

  output logic        beat_valid,
  output logic [47:0] beat_data,
  output logic [6:0]  beat_frame,
  output logic [3:0]  beat_word,
  output logic        beat_stack,
  output logic        segment_start,
  output logic        align_error,
  output logic        sync_wait,
  output logic        segment_open
);

  // input register
  logic        in_valid;
  logic [47:0] in_data;
  logic        in_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= cam_valid & cam_ready;
    end
  end

  always_ff @(posedge clk) begin
    in_data  <= cam_data;
    in_first <= cam_first;
  end

  // skid register and segment position
  logic        skid_valid;
  logic [47:0] skid_data;
  logic        skid_first;
  logic        aligned;
  logic [10:0] beat_count;
  logic        next_stack;
  logic        segment_stack;
  logic        start_allowed;

  // select the beat at the gate
  logic        gate_valid;
  logic [47:0] gate_data;
  logic        gate_first;
  logic        is_start;
  logic        hold;
  logic        take;

  assign gate_valid = skid_valid | in_valid;
  assign gate_data  = skid_valid ? skid_data : in_data;
  assign gate_first = skid_valid ? skid_first : in_first;

  // before alignment only a beat with cam_first can start a segment
  assign is_start = aligned ? (beat_count == 11'd0) : gate_first;
  assign hold     = gate_valid & is_start & ~start_allowed;
  assign take     = gate_valid & ~hold;

  // deal every beat of an aligned segment
  assign beat_valid    = take & (aligned | gate_first);
  assign beat_data     = gate_data;
  assign beat_frame    = beat_count[10:4];
  assign beat_word     = beat_count[3:0];
  assign beat_stack    = is_start ? next_stack : segment_stack;
  assign segment_start = take & is_start;
  assign align_error   = take & aligned & gate_first & (beat_count != 11'd0);
  assign sync_wait     = ~aligned;
  assign segment_open  = aligned & (beat_count != 11'd0);

  // next state
  logic        skid_load;
  logic        skid_valid_next;
  logic        aligned_next;
  logic [10:0] beat_count_next;
  logic        next_stack_next;
  logic        at_start_next;
  logic        start_allowed_next;

  assign skid_load       = in_valid & (skid_valid | hold);
  assign skid_valid_next = skid_load | (skid_valid & ~take);

  always_comb begin
    aligned_next    = aligned;
    beat_count_next = beat_count;
    next_stack_next = next_stack;
    if (datapath_clear) begin
      aligned_next    = 1'b0;
      beat_count_next = 11'd0;
      next_stack_next = 1'b0;
    end else if (segment_start) begin
      aligned_next    = 1'b1;
      beat_count_next = 11'd1;
      next_stack_next = ~next_stack;
    end else if (take & aligned) begin
      beat_count_next = beat_count + 11'd1;
    end
  end

  assign at_start_next      = ~aligned_next | (beat_count_next == 11'd0);
  assign start_allowed_next = ~stack_busy[next_stack_next] & ~bist_block & ~datapath_clear;

  // Drop cam_ready one cycle before a start that would be held. The gate then
  // never holds a beat while another is in flight, so one skid entry is enough.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cam_ready     <= 1'b0;
      skid_valid    <= 1'b0;
      aligned       <= 1'b0;
      beat_count    <= 11'd0;
      next_stack    <= 1'b0;
      segment_stack <= 1'b0;
      start_allowed <= 1'b0;
    end else begin
      cam_ready     <= ~skid_valid_next & ~(at_start_next & ~start_allowed_next);
      skid_valid    <= skid_valid_next;
      aligned       <= aligned_next;
      beat_count    <= beat_count_next;
      next_stack    <= next_stack_next;
      start_allowed <= start_allowed_next;
      if (segment_start) begin
        segment_stack <= next_stack;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_data  <= in_data;
      skid_first <= in_first;
    end
  end

  // check the skid invariant
  assert property (@(posedge clk) disable iff (!rst_n) !(in_valid & skid_valid & ~take));

endmodule
