// Background table and subtraction

module ctp_background (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        beat_valid,
  input  logic [47:0] beat_data,
  input  logic [6:0]  beat_frame,
  input  logic [3:0]  beat_word,
  input  logic        beat_stack,

  input  logic        bg_enable,
  input  logic [3:0]  bg_shift,

  input  logic        table_write,
  input  logic        table_read,
  input  logic [6:0]  table_index,
  input  logic [14:0] table_wdata,
  output logic        table_read_grant,
  output logic [14:0] table_rdata,

  output logic        cmd_valid,
  output logic        cmd_stack,
  output logic [6:0]  cmd_frame,
  output logic [3:0]  cmd_word,
  output logic [47:0] cmd_data,
  output logic        pipe_busy
);

  logic [14:0] bg_table [128];

  // share the read port, the frame's first beat has priority
  logic        frame_read;
  logic [6:0]  read_index;

  assign frame_read       = beat_valid & (beat_word == 4'd0);
  assign table_read_grant = table_read & ~frame_read;
  assign read_index       = frame_read ? beat_frame : table_index;
  assign table_rdata      = bg_table[read_index];

  // stage 1: beat and the background of its frame
  logic        s1_valid;
  logic [47:0] s1_data;
  logic [6:0]  s1_frame;
  logic [3:0]  s1_word;
  logic        s1_stack;
  logic [14:0] frame_bg;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      frame_bg <= 15'd0;
    end else begin
      s1_valid <= beat_valid;
      if (frame_read) begin
        frame_bg <= table_rdata;
      end
    end
  end

  always_ff @(posedge clk) begin
    s1_data  <= beat_data;
    s1_frame <= beat_frame;
    s1_word  <= beat_word;
    s1_stack <= beat_stack;
  end

  // subtract and saturate each lane
  logic [47:0] stored;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic signed [16:0] difference;
      logic signed [13:0] scaled;
      difference = $signed({2'b00, s1_data[12*lane +: 12], 3'b000}) - $signed({2'b00, frame_bg});
      scaled     = 14'(difference >>> 3);
      if (scaled > 14'sd2047) begin
        stored[12*lane +: 12] = 12'h7ff;
      end else if (scaled < -14'sd2048) begin
        stored[12*lane +: 12] = 12'h800;
      end else begin
        stored[12*lane +: 12] = scaled[11:0];
      end
    end
  end

  // stage 2: write command to the dealer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
    end else begin
      cmd_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    cmd_stack <= s1_stack;
    cmd_frame <= s1_frame;
    cmd_word  <= s1_word;
    cmd_data  <= stored;
  end

  // sum the frame's raw pixels
  logic [13:0] lane_sum;
  logic [17:0] frame_sum;

  assign lane_sum = 14'(s1_data[11:0]) + 14'(s1_data[23:12]) + 14'(s1_data[35:24]) + 14'(s1_data[47:36]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_sum <= 18'd0;
    end else if (s1_valid) begin
      frame_sum <= ((s1_word == 4'd0) ? 18'd0 : frame_sum) + 18'(lane_sum);
    end
  end

  // update step 1: difference to the mean
  logic               update_first;
  logic               update_second;
  logic [6:0]         update_frame;
  logic [14:0]        update_base;
  logic signed [16:0] update_difference;
  logic [14:0]        update_value;
  logic               update_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_first  <= 1'b0;
      update_second <= 1'b0;
    end else begin
      update_first  <= s1_valid & (s1_word == 4'd15);
      update_second <= update_first;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid & (s1_word == 4'd15)) begin
      update_frame <= s1_frame;
      update_base  <= frame_bg;
    end
    if (update_first) begin
      update_difference <= $signed({2'b00, frame_sum[17:3]}) - $signed({2'b00, update_base});
    end
  end

  // Skip the update of a frame whose entry the fabric writes between the
  // frame's first beat and the update, because the update was computed from
  // the value read at the first beat and would undo the write.
  logic [6:0] receive_frame;
  logic       receive_overwritten;
  logic       update_skip;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      receive_frame       <= 7'd0;
      receive_overwritten <= 1'b0;
      update_skip         <= 1'b0;
    end else begin
      if (frame_read) begin
        receive_frame       <= beat_frame;
        receive_overwritten <= table_write & (table_index == beat_frame);
      end else if (table_write & (table_index == receive_frame)) begin
        receive_overwritten <= 1'b1;
      end

      if (s1_valid & (s1_word == 4'd15)) begin
        update_skip <= receive_overwritten | (table_write & (table_index == receive_frame));
      end else if (table_write & (table_index == update_frame)) begin
        update_skip <= 1'b1;
      end
    end
  end

  // update step 2: move the entry toward the mean
  logic signed [16:0] update_step;

  assign update_step  = update_difference >>> bg_shift;
  assign update_value = 15'($signed({2'b00, update_base}) + update_step);
  assign update_write = update_second & bg_enable & ~update_skip;

  // Gate each entry's clock, since an entry loads at most once a frame. The
  // gates stay open during reset so that a simulation applies the reset even
  // when no edge of the reset is seen.
  for (genvar entry = 0; entry < 128; entry++) begin : gen_entry
    logic        load;
    logic        entry_clk;
    logic [14:0] value;

    assign load = (table_write & (table_index == 7'(entry))) | (update_write & (update_frame == 7'(entry))) | ~rst_n;

    ctp_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    // the fabric write wins a tie with the update
    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= 15'd0;
      end else if (table_write & (table_index == 7'(entry))) begin
        value <= table_wdata;
      end else begin
        value <= update_value;
      end
    end

    assign bg_table[entry] = value;
  end

  assign pipe_busy = s1_valid | cmd_valid | update_first | update_second;

endmodule
