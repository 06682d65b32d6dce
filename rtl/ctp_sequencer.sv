// Read sequencer

module ctp_sequencer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       datapath_clear,

  input  logic       segment_start,
  input  logic       segment_stack,
  input  logic       frame_written,
  input  logic       frame_written_stack,
  output logic [1:0] stack_busy,

  output logic [6:0] sample,
  input  logic [6:0] entry_index,
  input  logic       table_busy,
  input  logic       hold,

  output logic       issue,
  output logic       issue_flush,
  output logic       issue_stack,
  output logic [2:0] issue_pair,
  output logic       idle
);

  localparam int ABORT_WAIT    = ctp_pkg::ABORT_WAIT;
  localparam int RELEASE_DELAY = 5;

  // frames written in each stack
  logic [7:0] frames_written [2];
  logic       release_pending;
  logic [2:0] release_count;
  logic       release_stack;
  logic       release_now;

  assign release_now = release_pending & (release_count == 3'd0);

  // walk state
  logic       read_stack;
  logic [2:0] pair;
  logic       entry_ready;
  logic       frame_real;
  logic       frame_aborted;
  logic       last_real;
  logic       second_last_real;
  logic       reissue;
  logic [7:0] wait_count;

  // interlock on frame min(i+1, 127)
  logic [6:0] needed_frame;
  logic [7:0] written;
  logic       frame_ok;
  logic       segment_full;
  logic       can_issue;
  logic       at_boundary;
  logic       start_real;
  logic       start_flush;
  logic       continue_real;
  logic       continue_flush;
  logic       abort;
  logic       frame_end;

  assign needed_frame = (entry_index == 7'd127) ? 7'd127 : entry_index + 7'd1;
  assign written      = frames_written[read_stack];
  assign frame_ok     = written > {1'b0, needed_frame};
  assign segment_full = written[7];
  assign can_issue    = entry_ready & ~hold;
  assign at_boundary  = sample == 7'd0;

  // frame boundary: a real pair, else a flush frame while a real pair is in the FFT
  assign start_real  = at_boundary & can_issue & frame_ok & (~reissue | segment_full);
  assign start_flush = at_boundary & can_issue & ~start_real & (last_real | second_last_real);

  // inside a frame
  assign continue_real  = ~at_boundary & frame_real & ~frame_aborted & can_issue & frame_ok;
  assign continue_flush = ~at_boundary & (~frame_real | frame_aborted) & can_issue;
  assign abort          = ~at_boundary & frame_real & ~frame_aborted & ~continue_real & ~hold
                          & (last_real | second_last_real)
                          & (wait_count == 8'(ABORT_WAIT - 1));

  assign issue       = start_real | start_flush | continue_real | continue_flush;
  assign issue_flush = start_flush | continue_flush;
  assign issue_stack = read_stack;
  assign issue_pair  = pair;
  assign frame_end   = issue & (sample == 7'd127);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stack       <= 1'b0;
      pair             <= 3'd0;
      sample           <= 7'd0;
      entry_ready      <= 1'b0;
      frame_real       <= 1'b0;
      frame_aborted    <= 1'b0;
      last_real        <= 1'b0;
      second_last_real <= 1'b0;
      reissue          <= 1'b0;
      wait_count       <= 8'd0;
    end else if (datapath_clear) begin
      read_stack       <= 1'b0;
      pair             <= 3'd0;
      sample           <= 7'd0;
      entry_ready      <= 1'b0;
      frame_real       <= 1'b0;
      frame_aborted    <= 1'b0;
      last_real        <= 1'b0;
      second_last_real <= 1'b0;
      reissue          <= 1'b0;
      wait_count       <= 8'd0;
    end else begin
      // the table register holds entry n one cycle after the index settles
      entry_ready <= ~issue & ~table_busy;

      if (issue) begin
        sample <= sample + 7'd1;
      end

      if (at_boundary & issue) begin
        frame_real    <= start_real;
        frame_aborted <= 1'b0;
      end else if (abort) begin
        frame_aborted <= 1'b1;
      end

      if (start_real) begin
        reissue <= 1'b0;
      end else if (frame_end & frame_aborted) begin
        reissue <= 1'b1;
      end

      if (frame_end) begin
        last_real        <= continue_real;
        second_last_real <= last_real;
      end

      // next pair, and the next stack after pair 7
      if (frame_end & continue_real) begin
        pair <= pair + 3'd1;
        if (pair == 3'd7) begin
          read_stack <= ~read_stack;
        end
      end

      // cycles without a command while no partition holds
      if (issue | abort | at_boundary | ~frame_real | frame_aborted) begin
        wait_count <= 8'd0;
      end else if (~hold & (wait_count != 8'(ABORT_WAIT - 1))) begin
        wait_count <= wait_count + 8'd1;
      end
    end
  end

  // release a stack once its last read has passed the bank stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_pending <= 1'b0;
      release_count   <= 3'd0;
      release_stack   <= 1'b0;
    end else if (datapath_clear) begin
      release_pending <= 1'b0;
      release_count   <= 3'd0;
    end else if (frame_end & continue_real & (pair == 3'd7)) begin
      release_pending <= 1'b1;
      release_count   <= 3'(RELEASE_DELAY - 1);
      release_stack   <= read_stack;
    end else if (release_now) begin
      release_pending <= 1'b0;
    end else if (release_pending) begin
      release_count <= release_count - 3'd1;
    end
  end

  // stack occupancy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stack_busy        <= 2'b00;
      frames_written[0] <= 8'd0;
      frames_written[1] <= 8'd0;
    end else if (datapath_clear) begin
      stack_busy        <= 2'b00;
      frames_written[0] <= 8'd0;
      frames_written[1] <= 8'd0;
    end else begin
      for (int stack = 0; stack < 2; stack++) begin
        if (release_now & (release_stack == 1'(stack))) begin
          stack_busy[stack]     <= 1'b0;
          frames_written[stack] <= 8'd0;
        end else begin
          if (segment_start & (segment_stack == 1'(stack))) begin
            stack_busy[stack] <= 1'b1;
          end
          if (frame_written & (frame_written_stack == 1'(stack))) begin
            frames_written[stack] <= frames_written[stack] + 8'd1;
          end
        end
      end
    end
  end

  assign idle = at_boundary & ~last_real & ~second_last_real & ~release_pending & (stack_busy == 2'b00);

  // check the interlock never passes a full stack
  assert property (@(posedge clk) disable iff (!rst_n) !(frame_written & (frames_written[frame_written_stack] == 8'd128)));

endmodule
