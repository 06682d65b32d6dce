// Control and status registers

module ctp_registers (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        access_valid,
  input  logic        access_write,
  input  logic [9:0]  access_addr,
  input  logic [15:0] access_wdata,
  output logic        access_done,
  output logic [31:0] access_rdata,

  output logic        bg_enable,
  output logic [3:0]  bg_shift,

  input  logic        sync_wait,
  input  logic        align_error,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [19:0] bist_fail,

  output logic        bg_write,
  output logic        bg_read,
  input  logic        bg_read_grant,
  input  logic [14:0] bg_rdata,

  output logic        resample_write,
  output logic        resample_read,
  input  logic [14:0] resample_rdata,

  output logic [6:0]  table_index,
  output logic [14:0] bg_wdata,
  output logic [14:0] resample_wdata
);

  // decode the word address
  logic select_ctrl;
  logic select_status;
  logic select_bist_fail;
  logic select_bg;
  logic select_resample;

  assign select_ctrl      = access_addr == 10'h000;
  assign select_status    = access_addr == 10'h001;
  assign select_bist_fail = access_addr == 10'h002;
  assign select_bg        = access_addr[9:7] == 3'b001;
  assign select_resample  = access_addr[9:7] == 3'b010;

  assign table_index    = access_addr[6:0];
  assign bg_wdata       = access_wdata[14:0];
  assign resample_wdata = {access_wdata[15:8], access_wdata[6:0]};

  assign bg_write       = access_valid & access_write & select_bg;
  assign bg_read        = access_valid & ~access_write & select_bg;
  assign resample_write = access_valid & access_write & select_resample;
  assign resample_read  = access_valid & ~access_write & select_resample;

  // a background read waits for a cycle in which the camera leaves the port free
  assign access_done = access_valid & (~bg_read | bg_read_grant);

  // CTRL and STATUS.ALIGN_ERR
  logic align_flag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bg_enable  <= 1'b1;
      bg_shift   <= 4'd4;
      align_flag <= 1'b0;
    end else begin
      if (access_valid & access_write & select_ctrl) begin
        bg_enable <= access_wdata[0];
        bg_shift  <= access_wdata[7:4];
      end
      if (align_error) begin
        align_flag <= 1'b1;
      end else if (access_valid & access_write & select_status & access_wdata[4]) begin
        align_flag <= 1'b0;
      end
    end
  end

  // read data
  always_comb begin
    access_rdata = 32'd0;
    if (select_ctrl) begin
      access_rdata = {24'd0, bg_shift, 3'd0, bg_enable};
    end else if (select_status) begin
      access_rdata = {27'd0, align_flag, bist_done & (bist_fail != 20'd0), bist_done, bist_busy, sync_wait};
    end else if (select_bist_fail) begin
      access_rdata = {12'd0, bist_fail};
    end else if (select_bg) begin
      access_rdata = {17'd0, bg_rdata};
    end else if (select_resample) begin
      access_rdata = {16'd0, resample_rdata[14:7], 1'b0, resample_rdata[6:0]};
    end
  end

endmodule
