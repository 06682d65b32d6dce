// Partition stack banks and read front end

module ctp_part_banks (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  // read command from the input register
  input  logic        command_valid,
  input  logic        command_flush,
  input  logic        command_stack,
  input  logic [6:0]  command_index,
  input  logic [7:0]  command_weight,
  input  logic [2:0]  command_pair,
  input  logic [6:0]  command_sample,

  // write buffer head
  input  logic        write_valid,
  input  logic        write_stack,
  input  logic        write_bank,
  input  logic [7:0]  write_addr,
  input  logic [47:0] write_data,
  output logic        write_pop,

  // selected lanes, four cycles after the input register
  output logic        lane_valid,
  output logic        lane_real,
  output logic        lane_swap,
  output logic        lane_top,
  output logic [7:0]  lane_weight,
  output logic [6:0]  lane_sample,
  output logic        lane_last_pair,
  output logic [23:0] lane_bank0,
  output logic [23:0] lane_bank1,
  output logic        busy,

  // memory BIST
  input  logic        bist_en,
  input  logic        bist_we,
  input  logic        bist_re,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_clear,
  output logic [3:0]  bist_fail
);

  // command tag carried beside the bank read
  typedef struct packed {
    logic       real_read;
    logic       stack_select;
    logic       lane_high;
    logic       swap;
    logic       top;
    logic [7:0] weight;
    logic [6:0] sample;
    logic       last_pair;
  } tag_t;

  logic        read_now;
  logic [6:0]  index_next;
  logic [7:0]  addr_low;
  logic [7:0]  addr_high;
  logic [3:0]  bank_read;
  logic [3:0]  bank_write;
  logic [7:0]  bank_addr [4];
  logic [47:0] bank_write_data;
  logic [47:0] bank_read_data [4];
  tag_t        tag_in;
  tag_t        tag [3:1];
  logic [3:1]  tag_valid;
  logic [47:0] selected0;
  logic [47:0] selected1;

  // Address both samples of the pair
  // Entry i = 127 reads x[127] once from bank 1, so bank 0 stays idle.
  assign read_now = command_valid & ~command_flush;
  assign index_next = (command_index == 7'd127) ? 7'd127 : command_index + 7'd1;
  assign addr_low = {command_index[6:1], command_pair[2:1]};
  assign addr_high = {index_next[6:1], command_pair[2:1]};
  assign write_pop = write_valid & ~read_now;

  assign tag_in.real_read = read_now;
  assign tag_in.stack_select = command_stack;
  assign tag_in.lane_high = command_pair[0];
  assign tag_in.swap = command_index[0];
  assign tag_in.top = (command_index == 7'd127);
  assign tag_in.weight = command_weight;
  assign tag_in.sample = command_sample;
  assign tag_in.last_pair = (command_pair == 3'd7);

  // Load the bank address registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_read <= '0;
      bank_write <= '0;
    end else if (clear) begin
      bank_read <= '0;
      bank_write <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        bank_read[bank] <= read_now && (command_stack == bank[1])
                        && ((command_index[0] == bank[0]) || (index_next[0] == bank[0]));
        bank_write[bank] <= write_pop && (write_stack == bank[1]) && (write_bank == bank[0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (read_now) begin
        bank_addr[bank] <= (command_index[0] == bank[0]) ? addr_low : addr_high;
      end else if (write_pop) begin
        bank_addr[bank] <= write_addr;
      end
    end
    if (write_pop) begin
      bank_write_data <= write_data;
    end
  end

  // Stack banks, macro m = 2 * stack + bank
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    ctp_sram_1p u_sram (
      .clk        (clk),
      .rst_n      (rst_n),
      .read       (bank_read[bank]),
      .write      (bank_write[bank]),
      .addr       (bank_addr[bank]),
      .write_data (bank_write_data),
      .read_data  (bank_read_data[bank]),
      .bist_en    (bist_en),
      .bist_we    (bist_we),
      .bist_re    (bist_re),
      .bist_addr  (bist_addr),
      .bist_data  (bist_data),
      .bist_clear (bist_clear),
      .bist_fail  (bist_fail[bank])
    );
  end

  // Carry the command tag past the macro read and capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid[1] <= 1'b0;
      tag_valid[2] <= 1'b0;
      tag_valid[3] <= 1'b0;
    end else if (clear) begin
      tag_valid[1] <= 1'b0;
      tag_valid[2] <= 1'b0;
      tag_valid[3] <= 1'b0;
    end else begin
      tag_valid[1] <= command_valid;
      tag_valid[2] <= tag_valid[1];
      tag_valid[3] <= tag_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    if (command_valid) begin
      tag[1] <= tag_in;
    end
    if (tag_valid[1]) begin
      tag[2] <= tag[1];
    end
    if (tag_valid[2]) begin
      tag[3] <= tag[2];
    end
  end

  assign busy = (tag_valid[1] & tag[1].real_read)
              | (tag_valid[2] & tag[2].real_read)
              | (tag_valid[3] & tag[3].real_read)
              | (lane_valid & lane_real);

  // Select the read stack and the pair's two lanes beside each bank
  assign selected0 = tag[3].stack_select ? bank_read_data[2] : bank_read_data[0];
  assign selected1 = tag[3].stack_select ? bank_read_data[3] : bank_read_data[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
    end else if (clear) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= tag_valid[3];
    end
  end

  always_ff @(posedge clk) begin
    if (tag_valid[3]) begin
      lane_real <= tag[3].real_read;
      lane_swap <= tag[3].swap;
      lane_top <= tag[3].top;
      lane_weight <= tag[3].weight;
      lane_sample <= tag[3].sample;
      lane_last_pair <= tag[3].last_pair;
      lane_bank0 <= tag[3].lane_high ? selected0[47:24] : selected0[23:0];
      lane_bank1 <= tag[3].lane_high ? selected1[47:24] : selected1[23:0];
    end
  end

endmodule
