// Write command dealer

module ctp_dealer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        datapath_clear,

  input  logic        cmd_valid,
  input  logic        cmd_stack,
  input  logic [6:0]  cmd_frame,
  input  logic [3:0]  cmd_word,
  input  logic [47:0] cmd_data,

  output logic [3:0]  wr_valid,
  output logic        wr_stack,
  output logic        wr_bank,
  output logic [7:0]  wr_addr,
  output logic [47:0] wr_data,

  output logic        frame_written,
  output logic        frame_written_stack,
  output logic        settle_busy
);

  // beats 4p to 4p+3 go to partition p as its words 0 to 3
  always_comb begin
    wr_valid = 4'd0;
    wr_valid[cmd_word[3:2]] = cmd_valid;
  end

  assign wr_stack = cmd_stack;
  assign wr_bank  = cmd_frame[0];
  assign wr_addr  = {cmd_frame[6:1], cmd_word[1:0]};
  assign wr_data  = cmd_data;

  // Count WRITE_SETTLE cycles from the frame's last beat. Frames are dealt at
  // least 16 cycles apart, so one timer serves every frame.
  localparam int SETTLE_LOAD = ctp_pkg::WRITE_SETTLE - 2;

  logic       frame_done;
  logic       settle_armed;
  logic [4:0] settle_count;
  logic       settle_stack;

  assign frame_done    = cmd_valid & (cmd_word == 4'd15);
  assign frame_written = settle_armed & (settle_count == 5'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_armed <= 1'b0;
      settle_count <= 5'd0;
      settle_stack <= 1'b0;
    end else if (datapath_clear) begin
      settle_armed <= 1'b0;
      settle_count <= 5'd0;
    end else if (frame_done) begin
      settle_armed <= 1'b1;
      settle_count <= 5'(SETTLE_LOAD);
      settle_stack <= cmd_stack;
    end else if (frame_written) begin
      settle_armed <= 1'b0;
    end else if (settle_armed) begin
      settle_count <= settle_count - 5'd1;
    end
  end

  assign frame_written_stack = settle_stack;
  assign settle_busy         = settle_armed;

  // check the timer is free when the next frame ends
  assert property (@(posedge clk) disable iff (!rst_n) !(frame_done & settle_armed & ~frame_written));

endmodule
