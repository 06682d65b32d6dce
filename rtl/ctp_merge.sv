// Depth stream merge

module ctp_merge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        datapath_clear,

  input  logic [3:0]  beat_valid,
  input  logic [31:0] beat_data [4],
  input  logic [3:0]  beat_last,
  output logic [3:0]  credit,
  output logic        empty,

  output logic        dep_valid,
  input  logic        dep_ready,
  output logic [31:0] dep_data,
  output logic        dep_last
);

  localparam int DEPTH = ctp_pkg::OUT_CREDITS;

  // receive FIFOs, one per partition
  logic [32:0] fifo_entry  [4][DEPTH];
  logic [2:0]  write_point [4];
  logic [2:0]  read_point  [4];
  logic [3:0]  fill        [4];
  logic [3:0]  not_empty;

  logic [1:0]  turn;
  logic        head_valid;
  logic [32:0] head;
  logic        pop;

  assign head_valid = not_empty[turn];
  assign head       = fifo_entry[turn][read_point[turn]];
  assign pop        = head_valid & (~dep_valid | dep_ready);

  for (genvar part = 0; part < 4; part++) begin : gen_fifo
    logic push;
    logic take;

    assign push            = beat_valid[part];
    assign take            = pop & (turn == 2'(part));
    assign not_empty[part] = fill[part] != 4'd0;
    assign credit[part]    = take;

    // gate each FIFO entry's clock
    for (genvar slot = 0; slot < DEPTH; slot++) begin : gen_slot
      logic        slot_clk;
      logic [32:0] slot_value;

      ctp_clock_gate u_gate (
        .clk         (clk),
        .enable      (push & (write_point[part] == 3'(slot))),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        slot_value <= {beat_last[part], beat_data[part]};
      end

      assign fifo_entry[part][slot] = slot_value;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_point[part] <= 3'd0;
        read_point[part]  <= 3'd0;
        fill[part]        <= 4'd0;
      end else if (datapath_clear) begin
        write_point[part] <= 3'd0;
        read_point[part]  <= 3'd0;
        fill[part]        <= 4'd0;
      end else begin
        if (push) begin
          write_point[part] <= write_point[part] + 3'd1;
        end
        if (take) begin
          read_point[part] <= read_point[part] + 3'd1;
        end
        if (push & ~take) begin
          fill[part] <= fill[part] + 4'd1;
        end else if (take & ~push) begin
          fill[part] <= fill[part] - 4'd1;
        end
      end
    end

    // check the credits keep the FIFO from overflowing
    assert property (@(posedge clk) disable iff (!rst_n) !(push & (fill[part] == 4'(DEPTH))));
  end

  assign empty = not_empty == 4'd0;

  // output register, strict round robin over the partitions
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn      <= 2'd0;
      dep_valid <= 1'b0;
      dep_data  <= 32'd0;
      dep_last  <= 1'b0;
    end else if (datapath_clear) begin
      turn <= 2'd0;
    end else if (pop) begin
      turn      <= turn + 2'd1;
      dep_valid <= 1'b1;
      dep_data  <= head[31:0];
      dep_last  <= head[32] & (turn == 2'd3);
    end else if (dep_ready) begin
      dep_valid <= 1'b0;
    end
  end

endmodule
