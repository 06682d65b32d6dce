// Partition write buffer

module ctp_part_write_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  input  logic        push,
  input  logic        push_stack,
  input  logic        push_bank,
  input  logic [7:0]  push_addr,
  input  logic [47:0] push_data,

  input  logic        pop,
  output logic        head_valid,
  output logic        head_stack,
  output logic        head_bank,
  output logic [7:0]  head_addr,
  output logic [47:0] head_data
);

  localparam int DEPTH = 4;

  logic [57:0] entry [DEPTH];
  logic [1:0]  read_pointer;
  logic [1:0]  write_pointer;
  logic [2:0]  fill;
  logic        do_pop;

  assign do_pop = pop & head_valid;
  assign head_valid = (fill != 3'd0);
  assign {head_stack, head_bank, head_addr, head_data} = entry[read_pointer];

  // Store entries
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= {push_stack, push_bank, push_addr, push_data};
    end
  end

  // Move pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      fill <= '0;
    end else if (clear) begin
      read_pointer <= '0;
      write_pointer <= '0;
      fill <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (do_pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      fill <= fill + {2'd0, push} - {2'd0, do_pop};
    end
  end

`ifndef SYNTHESIS
  // Hold the checks off until a reset has acted, because a random start
  // leaves the registers unknown until then
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  a_no_overflow: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed || clear)
      push |-> (fill < 3'(DEPTH)) || do_pop);
`endif

endmodule
