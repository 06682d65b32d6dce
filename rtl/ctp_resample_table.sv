// Resampling table

module ctp_resample_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [6:0]  sample,
  output logic [6:0]  entry_index,
  output logic [7:0]  entry_weight,

  input  logic        table_write,
  input  logic        table_read,
  input  logic [6:0]  table_index,
  input  logic [14:0] table_wdata,
  output logic [14:0] table_rdata,
  output logic        table_busy
);

  logic [6:0] index_table  [128];
  logic [7:0] weight_table [128];

  // share the read port, a fabric read takes it for one cycle
  logic [6:0] read_index;

  assign read_index  = table_read ? table_index : sample;
  assign table_rdata = {weight_table[read_index], index_table[read_index]};
  assign table_busy  = table_read | table_write;

  // table register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_index  <= 7'd0;
      entry_weight <= 8'd0;
    end else begin
      entry_index  <= table_rdata[6:0];
      entry_weight <= table_rdata[14:7];
    end
  end

  // Gate each entry's clock. The gates stay open during reset so that a
  // simulation applies the reset even when no edge of the reset is seen.
  for (genvar entry = 0; entry < 128; entry++) begin : gen_entry
    logic       entry_clk;
    logic [6:0] index;
    logic [7:0] weight;

    ctp_clock_gate u_gate (
      .clk         (clk),
      .enable      ((table_write & (table_index == 7'(entry))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        index  <= 7'(entry);
        weight <= 8'd0;
      end else begin
        index  <= table_wdata[6:0];
        weight <= table_wdata[14:7];
      end
    end

    assign index_table[entry]  = index;
    assign weight_table[entry] = weight;
  end

endmodule
