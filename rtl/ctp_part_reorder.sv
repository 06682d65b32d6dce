// Partition reorder buffer and frame control

module ctp_part_reorder #(
  parameter int LOOKAHEAD = 20
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,

  // FFT input, one strobe per command
  input  logic               in_advance,
  input  logic               in_real,
  input  logic               in_last_pair,

  // FFT output, one strobe per command, data held until the next one
  input  logic               out_advance,
  input  logic signed [15:0] out_re,
  input  logic signed [15:0] out_im,

  // beat reads
  input  logic               space,
  output logic               beat_issue,
  output logic               beat_last,
  output logic [31:0]        read_data,

  // frame state
  output logic               hazard,
  output logic               quiet,

  // memory BIST
  input  logic               bist_en,
  input  logic               bist_we,
  input  logic               bist_re,
  input  logic [7:0]         bist_addr,
  input  logic               bist_data,
  input  logic               bist_clear,
  output logic               bist_fail
);

  import ctp_part_tables::*;

  // FFT input side
  logic [6:0] in_position;
  logic       in_parity;
  logic [1:0] live;
  logic [1:0] frame_last_pair;

  // FFT output side
  logic [6:0] out_position;
  logic       out_parity;
  logic       writing;
  logic       frame_start;
  logic       write_now;
  logic       charge;
  logic       last_slot;
  logic       write_slot;
  logic [6:0] write_bin;
  logic       port_a_write;
  logic [7:0] port_a_addr;

  // readout
  logic [1:0] frames;
  logic       read_slot;
  logic [5:0] read_beat;
  logic [1:0] phase;
  logic       head_ready;
  logic       retire;
  logic [1:0] frames_next;
  logic [2:0] queue_last_pair;
  logic       port_b_read;
  logic [7:0] port_b_addr;

  // hazard look-ahead
  logic [6:0] current_limit;
  logic [6:0] next_limit;
  logic [6:0] frame_distance;
  logic       hazard_current;
  logic       hazard_next;

  function automatic logic [6:0] bitrev7(input logic [6:0] value);
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      bitrev7[bit_index] = value[6-bit_index];
    end
  endfunction

  // Mark each FFT input frame live unless it holds a flush command
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_position <= '0;
      in_parity <= 1'b0;
      live <= '0;
      frame_last_pair <= '0;
    end else if (clear) begin
      in_position <= '0;
      in_parity <= 1'b0;
      live <= '0;
      frame_last_pair <= '0;
    end else begin
      if (in_advance) begin
        in_position <= in_position + 7'd1;
        if (in_position == 7'd127) begin
          in_parity <= ~in_parity;
        end
        if (in_position == 7'd0) begin
          live[in_parity] <= in_real;
          frame_last_pair[in_parity] <= in_last_pair;
        end else if (!in_real) begin
          live[in_parity] <= 1'b0;
        end
      end
      if (out_advance && frame_start) begin
        live[out_parity] <= 1'b0;
      end
    end
  end

  // Charge a slot when a live frame leaves the FFT
  // The first output after a clear is position 1 of frame -1, because the
  // output for position 0 of a frame appears with its 128th command.
  assign frame_start = (out_position == 7'd0);
  assign write_now = frame_start ? live[out_parity] : writing;
  assign charge = out_advance & frame_start & live[out_parity];
  assign write_slot = charge ? ~last_slot : last_slot;
  assign write_bin = bitrev7(out_position);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_position <= 7'd1;
      out_parity <= 1'b1;
      writing <= 1'b0;
      last_slot <= 1'b1;
      port_a_write <= 1'b0;
    end else if (clear) begin
      out_position <= 7'd1;
      out_parity <= 1'b1;
      writing <= 1'b0;
      last_slot <= 1'b1;
      port_a_write <= 1'b0;
    end else begin
      port_a_write <= out_advance & write_now;
      if (out_advance) begin
        out_position <= out_position + 7'd1;
        if (out_position == 7'd127) begin
          out_parity <= ~out_parity;
        end
        writing <= write_now && (out_position != 7'd127);
        if (charge) begin
          last_slot <= ~last_slot;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_advance) begin
      port_a_addr <= {write_slot, write_bin};
    end
  end

  // Read beat k as bins k and 128 - k of the oldest frame
  assign head_ready = (frames != 2'd0) && !(writing && (frames == 2'd1));
  assign beat_issue = (phase == 2'd0) && head_ready && space;
  assign beat_last = queue_last_pair[0] && (read_beat == 6'd63);
  assign retire = (phase == 2'd2) && (read_beat == 6'd63);
  assign frames_next = frames + {1'b0, charge} - {1'b0, retire};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frames <= '0;
      read_slot <= 1'b0;
      read_beat <= '0;
      phase <= '0;
      port_b_read <= 1'b0;
    end else if (clear) begin
      frames <= '0;
      read_slot <= 1'b0;
      read_beat <= '0;
      phase <= '0;
      port_b_read <= 1'b0;
    end else begin
      frames <= frames_next;
      port_b_read <= beat_issue || (phase == 2'd1);
      case (phase)
        2'd0: begin
          if (beat_issue) begin
            phase <= 2'd1;
          end
        end
        2'd1: begin
          phase <= 2'd2;
        end
        default: begin
          phase <= 2'd0;
          read_beat <= read_beat + 6'd1;
          if (read_beat == 6'd63) begin
            read_slot <= ~read_slot;
          end
        end
      endcase
    end
  end

  // Keep the pair-7 flag of each unread frame, oldest first
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 3; entry++) begin
      if (charge && (entry == int'(frames) - int'(retire))) begin
        queue_last_pair[entry] <= frame_last_pair[out_parity];
      end else if (retire && (entry < 2)) begin
        queue_last_pair[entry] <= queue_last_pair[entry+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_issue) begin
      port_b_addr <= {read_slot, 1'b0, read_beat};
    end else if (phase == 2'd1) begin
      port_b_addr <= {read_slot, 7'(7'd0 - {1'b0, read_beat})};
    end
  end

  ctp_sram_2p u_sram (
    .clk        (clk),
    .rst_n      (rst_n),
    .write      (port_a_write),
    .write_addr (port_a_addr),
    .write_data ({out_re, out_im}),
    .read       (port_b_read),
    .read_addr  (port_b_addr),
    .read_data  (read_data),
    .bist_en    (bist_en),
    .bist_we    (bist_we),
    .bist_re    (bist_re),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail)
  );

  // Look ahead over the next LOOKAHEAD output positions
  // A frame written into a slot whose older frame is still being read may
  // go as far as the first position that belongs to an unread beat.
  assign current_limit = reorder_limit(read_beat);
  assign next_limit = (frames == 2'd2) ? current_limit : 7'd0;
  assign frame_distance = 7'd0 - out_position;
  assign hazard_current = writing && (frames == 2'd3)
                       && ({1'b0, out_position} + 8'(LOOKAHEAD) > {1'b0, current_limit});
  assign hazard_next = (frames >= 2'd2)
                    && ({1'b0, frame_distance} + {1'b0, next_limit} < 8'(LOOKAHEAD));
  assign hazard = hazard_current || hazard_next;
  assign quiet = (live == 2'd0) && !writing && (frames == 2'd0);

  // Check that no write lands on an unread word
`ifndef SYNTHESIS
  // Hold the checks off until a reset has acted, because a random start
  // leaves the registers unknown until then
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  a_no_overwrite: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed || clear)
      (out_advance && write_now && (frames_next == 2'd3))
      |-> (write_bin == 7'd64)
       || ((write_bin < 7'd64) ? (write_bin[5:0] < read_beat) : (7'(7'd0 - write_bin) < {1'b0, read_beat})));
  a_two_slots: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed || clear)
      !(charge && (frames == 2'd3) && !retire));
`endif

endmodule
