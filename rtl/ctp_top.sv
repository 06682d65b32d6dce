// Nandina-CTP top level

module ctp_top
  import ctp_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   fab_clk,
  input  logic                   fab_rst_n,

  input  logic                   cam_valid,
  output logic                   cam_ready,
  input  logic [47:0]            cam_data,
  input  logic                   cam_first,

  output logic                   dep_valid,
  input  logic                   dep_ready,
  output logic [31:0]            dep_data,
  output logic                   dep_last,

  input  logic                   ahb_hsel,
  input  logic [11:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic                   ahb_hreadyout,
  output logic                   ahb_hresp,
  output logic [31:0]            ahb_hrdata,

  input  logic                   tck,
  input  logic                   tms,
  input  logic                   tdi,
  output logic                   tdo,
  input  logic                   trst_n,

  input  logic                   scan_en,
  input  logic                   test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // chains are stitched in the layout
  assign scan_out = '0;

  // reset synchronizers
  // The assertions' disable iff reads the core reset as data.
  /* verilator lint_off SYNCASYNCNET */
  logic core_rst_n_sync;
  /* verilator lint_on SYNCASYNCNET */

  ctp_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n_sync)
  );

  // datapath control
  logic        datapath_clear;
  logic        bist_block;
  logic [1:0]  stack_busy;
  logic        quiet;

  // camera input
  logic        beat_valid;
  logic [47:0] beat_data;
  logic [6:0]  beat_frame;
  logic [3:0]  beat_word;
  logic        beat_stack;
  logic        segment_start;
  logic        align_error;
  logic        sync_wait;
  logic        segment_open;

  ctp_cam_input u_cam_input (
    .clk            (core_clk),
    .rst_n          (core_rst_n_sync),
    .cam_valid      (cam_valid),
    .cam_ready      (cam_ready),
    .cam_data       (cam_data),
    .cam_first      (cam_first),
    .stack_busy     (stack_busy),
    .bist_block     (bist_block),
    .datapath_clear (datapath_clear),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_frame     (beat_frame),
    .beat_word      (beat_word),
    .beat_stack     (beat_stack),
    .segment_start  (segment_start),
    .align_error    (align_error),
    .sync_wait      (sync_wait),
    .segment_open   (segment_open)
  );

  // background subtraction
  logic        bg_enable;
  logic [3:0]  bg_shift;
  logic        bg_write;
  logic        bg_read;
  logic        bg_read_grant;
  logic [14:0] bg_rdata;
  logic [14:0] bg_wdata;
  logic [6:0]  table_index;
  logic        cmd_valid;
  logic        cmd_stack;
  logic [6:0]  cmd_frame;
  logic [3:0]  cmd_word;
  logic [47:0] cmd_data;
  logic        bg_busy;

  ctp_background u_background (
    .clk              (core_clk),
    .rst_n            (core_rst_n_sync),
    .scan_en          (scan_en),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_frame       (beat_frame),
    .beat_word        (beat_word),
    .beat_stack       (beat_stack),
    .bg_enable        (bg_enable),
    .bg_shift         (bg_shift),
    .table_write      (bg_write),
    .table_read       (bg_read),
    .table_index      (table_index),
    .table_wdata      (bg_wdata),
    .table_read_grant (bg_read_grant),
    .table_rdata      (bg_rdata),
    .cmd_valid        (cmd_valid),
    .cmd_stack        (cmd_stack),
    .cmd_frame        (cmd_frame),
    .cmd_word         (cmd_word),
    .cmd_data         (cmd_data),
    .pipe_busy        (bg_busy)
  );

  // dealer
  logic [3:0]  wr_valid;
  logic        wr_stack;
  logic        wr_bank;
  logic [7:0]  wr_addr;
  logic [47:0] wr_data;
  logic        frame_written;
  logic        frame_written_stack;
  logic        settle_busy;

  ctp_dealer u_dealer (
    .clk                 (core_clk),
    .rst_n               (core_rst_n_sync),
    .datapath_clear      (datapath_clear),
    .cmd_valid           (cmd_valid),
    .cmd_stack           (cmd_stack),
    .cmd_frame           (cmd_frame),
    .cmd_word            (cmd_word),
    .cmd_data            (cmd_data),
    .wr_valid            (wr_valid),
    .wr_stack            (wr_stack),
    .wr_bank             (wr_bank),
    .wr_addr             (wr_addr),
    .wr_data             (wr_data),
    .frame_written       (frame_written),
    .frame_written_stack (frame_written_stack),
    .settle_busy         (settle_busy)
  );

  // resampling table
  logic [6:0]  sample;
  logic [6:0]  entry_index;
  logic [7:0]  entry_weight;
  logic        resample_write;
  logic        resample_read;
  logic [14:0] resample_wdata;
  logic [14:0] resample_rdata;
  logic        table_busy;

  ctp_resample_table u_resample_table (
    .clk          (core_clk),
    .rst_n        (core_rst_n_sync),
    .scan_en      (scan_en),
    .sample       (sample),
    .entry_index  (entry_index),
    .entry_weight (entry_weight),
    .table_write  (resample_write),
    .table_read   (resample_read),
    .table_index  (table_index),
    .table_wdata  (resample_wdata),
    .table_rdata  (resample_rdata),
    .table_busy   (table_busy)
  );

  // read sequencer
  logic       hold;
  logic       issue;
  logic       issue_flush;
  logic       issue_stack;
  logic [2:0] issue_pair;
  logic       sequencer_idle;

  ctp_sequencer u_sequencer (
    .clk                 (core_clk),
    .rst_n               (core_rst_n_sync),
    .datapath_clear      (datapath_clear),
    .segment_start       (segment_start),
    .segment_stack       (beat_stack),
    .frame_written       (frame_written),
    .frame_written_stack (frame_written_stack),
    .stack_busy          (stack_busy),
    .sample              (sample),
    .entry_index         (entry_index),
    .table_busy          (table_busy),
    .hold                (hold),
    .issue               (issue),
    .issue_flush         (issue_flush),
    .issue_stack         (issue_stack),
    .issue_pair          (issue_pair),
    .idle                (sequencer_idle)
  );

  // merge
  logic [3:0]  merge_valid;
  logic [31:0] merge_data [4];
  logic [3:0]  merge_last;
  logic [3:0]  credit;
  logic        merge_empty;

  ctp_merge u_merge (
    .clk            (core_clk),
    .rst_n          (core_rst_n_sync),
    .scan_en        (scan_en),
    .datapath_clear (datapath_clear),
    .beat_valid     (merge_valid),
    .beat_data      (merge_data),
    .beat_last      (merge_last),
    .credit         (credit),
    .empty          (merge_empty),
    .dep_valid      (dep_valid),
    .dep_ready      (dep_ready),
    .dep_data       (dep_data),
    .dep_last       (dep_last)
  );

  // AHB-Lite slave and register bridge
  logic        request;
  logic        acknowledge;
  logic        cross_write;
  logic [9:0]  cross_addr;
  logic [15:0] cross_wdata;
  logic [31:0] read_hold;
  logic        core_alive;
  logic        bridge_busy;
  logic        access_valid;
  logic        access_done;
  logic [31:0] access_rdata;

  ctp_ahb_slave u_ahb_slave (
    .clk           (fab_clk),
    .rst_n         (fab_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .request       (request),
    .cross_write   (cross_write),
    .cross_addr    (cross_addr),
    .cross_wdata   (cross_wdata),
    .acknowledge   (acknowledge),
    .read_hold     (read_hold),
    .core_busy     (bridge_busy),
    .core_alive    (core_alive)
  );

  ctp_reg_bridge u_reg_bridge (
    .clk          (core_clk),
    .rst_n        (core_rst_n_sync),
    .request      (request),
    .acknowledge  (acknowledge),
    .read_hold    (read_hold),
    .core_alive   (core_alive),
    .busy         (bridge_busy),
    .access_valid (access_valid),
    .access_done  (access_done),
    .access_rdata (access_rdata)
  );

  // registers
  logic        bist_busy;
  logic        bist_done;
  logic [19:0] bist_result;

  ctp_registers u_registers (
    .clk            (core_clk),
    .rst_n          (core_rst_n_sync),
    .access_valid   (access_valid),
    .access_write   (cross_write),
    .access_addr    (cross_addr),
    .access_wdata   (cross_wdata),
    .access_done    (access_done),
    .access_rdata   (access_rdata),
    .bg_enable      (bg_enable),
    .bg_shift       (bg_shift),
    .sync_wait      (sync_wait),
    .align_error    (align_error),
    .bist_busy      (bist_busy),
    .bist_done      (bist_done),
    .bist_fail      (bist_result),
    .bg_write       (bg_write),
    .bg_read        (bg_read),
    .bg_read_grant  (bg_read_grant),
    .bg_rdata       (bg_rdata),
    .resample_write (resample_write),
    .resample_read  (resample_read),
    .resample_rdata (resample_rdata),
    .table_index    (table_index),
    .bg_wdata       (bg_wdata),
    .resample_wdata (resample_wdata)
  );

  // TAP
  logic bist_request;

  ctp_tap u_tap (
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .bist_request (bist_request),
    .bist_busy    (bist_busy),
    .bist_done    (bist_done),
    .bist_fail    (bist_result)
  );

  // BIST controller
  logic        bist_en;
  logic        bist_we;
  logic        bist_re;
  logic [7:0]  bist_addr;
  logic        bist_data;
  logic        bist_clear;
  logic        part_clear;
  logic [19:0] part_fail;

  ctp_bist u_bist (
    .clk            (core_clk),
    .rst_n          (core_rst_n_sync),
    .request        (bist_request),
    .quiet          (quiet),
    .part_fail      (part_fail),
    .bist_block     (bist_block),
    .bist_en        (bist_en),
    .bist_we        (bist_we),
    .bist_re        (bist_re),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_clear     (bist_clear),
    .part_clear     (part_clear),
    .datapath_clear (datapath_clear),
    .busy           (bist_busy),
    .done           (bist_done),
    .fail           (bist_result)
  );

  // forward spine, first stage shared by all partitions
  localparam int WR_WIDTH  = 1 + 1 + 8 + 48;
  localparam int RD_WIDTH  = 1 + 1 + 1 + 7 + 8 + 3 + 7;
  localparam int CTL_WIDTH = 1 + 1 + 1 + 1 + 8 + 1 + 1;
  localparam int OUT_WIDTH = 1 + 32 + 1 + 1 + 1 + 5;

  logic [3:0]          wr_valid_spine;
  logic [WR_WIDTH-1:0] wr_spine;
  logic [RD_WIDTH-1:0] rd_spine;
  logic [CTL_WIDTH-1:0] ctl_spine;

  ctp_spine_stage #(.WIDTH(4 + WR_WIDTH)) u_spine_wr (
    .clk   (core_clk),
    .rst_n (core_rst_n_sync),
    .d     ({wr_valid, wr_stack, wr_bank, wr_addr, wr_data}),
    .q     ({wr_valid_spine, wr_spine})
  );

  ctp_spine_stage #(.WIDTH(RD_WIDTH)) u_spine_rd (
    .clk   (core_clk),
    .rst_n (core_rst_n_sync),
    .d     ({issue, issue_flush, issue_stack, entry_index, entry_weight, issue_pair, sample}),
    .q     (rd_spine)
  );

  ctp_spine_stage #(.WIDTH(CTL_WIDTH)) u_spine_ctl (
    .clk   (core_clk),
    .rst_n (core_rst_n_sync),
    .d     ({part_clear, bist_en, bist_we, bist_re, bist_addr, bist_data, bist_clear}),
    .q     (ctl_spine)
  );

  // per-partition spine stages and port wiring
  logic                 part_wr_valid   [4];
  logic                 part_wr_stack   [4];
  logic                 part_wr_bank    [4];
  logic [7:0]           part_wr_addr    [4];
  logic [47:0]          part_wr_data    [4];
  logic                 part_rd_valid   [4];
  logic                 part_rd_flush   [4];
  logic                 part_rd_stack   [4];
  logic [6:0]           part_rd_index   [4];
  logic [7:0]           part_rd_weight  [4];
  logic [2:0]           part_rd_pair    [4];
  logic [6:0]           part_rd_sample  [4];
  logic                 part_clear_port [4];
  logic                 part_bist_en    [4];
  logic                 part_bist_we    [4];
  logic                 part_bist_re    [4];
  logic [7:0]           part_bist_addr  [4];
  logic                 part_bist_data  [4];
  logic                 part_bist_clear [4];
  logic                 part_out_credit [4];
  logic                 part_out_valid  [4];
  logic [31:0]          part_out_data   [4];
  logic                 part_out_last   [4];
  logic                 part_out_hold   [4];
  logic                 part_out_idle   [4];
  logic [4:0]           part_bist_fail  [4];
  logic [3:0]           hold_seen;
  logic [3:0]           idle_seen;

  for (genvar part = 0; part < 4; part++) begin : gen_spine
    logic                 credit_spine;
    logic [OUT_WIDTH-1:0] out_spine;
    logic [OUT_WIDTH-1:0] out_returned;

    ctp_spine_stage #(.WIDTH(WR_WIDTH + 1)) u_spine_wr (
      .clk   (core_clk),
      .rst_n (core_rst_n_sync),
      .d     ({wr_valid_spine[part], wr_spine}),
      .q     ({part_wr_valid[part], part_wr_stack[part], part_wr_bank[part], part_wr_addr[part], part_wr_data[part]})
    );

    ctp_spine_stage #(.WIDTH(RD_WIDTH)) u_spine_rd (
      .clk   (core_clk),
      .rst_n (core_rst_n_sync),
      .d     (rd_spine),
      .q     ({part_rd_valid[part], part_rd_flush[part], part_rd_stack[part], part_rd_index[part],
               part_rd_weight[part], part_rd_pair[part], part_rd_sample[part]})
    );

    ctp_spine_stage #(.WIDTH(CTL_WIDTH)) u_spine_ctl (
      .clk   (core_clk),
      .rst_n (core_rst_n_sync),
      .d     (ctl_spine),
      .q     ({part_clear_port[part], part_bist_en[part], part_bist_we[part], part_bist_re[part],
               part_bist_addr[part], part_bist_data[part], part_bist_clear[part]})
    );

    ctp_spine_stage #(.WIDTH(1)) u_spine_credit_a (
      .clk   (core_clk),
      .rst_n (core_rst_n_sync),
      .d     (credit[part]),
      .q     (credit_spine)
    );

    ctp_spine_stage #(.WIDTH(1)) u_spine_credit_b (
      .clk   (core_clk),
      .rst_n (core_rst_n_sync),
      .d     (credit_spine),
      .q     (part_out_credit[part])
    );

    // return spine
    ctp_spine_stage #(.WIDTH(OUT_WIDTH)) u_spine_out_a (
      .clk   (core_clk),
      .rst_n (core_rst_n_sync),
      .d     ({part_out_valid[part], part_out_data[part], part_out_last[part], part_out_hold[part],
               part_out_idle[part], part_bist_fail[part]}),
      .q     (out_spine)
    );

    ctp_spine_stage #(.WIDTH(OUT_WIDTH)) u_spine_out_b (
      .clk   (core_clk),
      .rst_n (core_rst_n_sync),
      .d     (out_spine),
      .q     (out_returned)
    );

    assign {merge_valid[part], merge_data[part], merge_last[part], hold_seen[part], idle_seen[part],
            part_fail[5*part +: 5]} = out_returned;
  end

  assign hold  = hold_seen != 4'd0;
  assign quiet = ~segment_open & ~bg_busy & ~settle_busy & sequencer_idle & merge_empty & (idle_seen == 4'hf);

  // partitions
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PART_SCAN_CHAINS-1:0] part_scan_out [4];
  /* verilator lint_on UNUSEDSIGNAL */

  ctp_part u_part0 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n_sync),
    .part_id    (2'd0),
    .wr_valid   (part_wr_valid[0]),
    .wr_stack   (part_wr_stack[0]),
    .wr_bank    (part_wr_bank[0]),
    .wr_addr    (part_wr_addr[0]),
    .wr_data    (part_wr_data[0]),
    .rd_valid   (part_rd_valid[0]),
    .rd_flush   (part_rd_flush[0]),
    .rd_stack   (part_rd_stack[0]),
    .rd_index   (part_rd_index[0]),
    .rd_weight  (part_rd_weight[0]),
    .rd_pair    (part_rd_pair[0]),
    .rd_sample  (part_rd_sample[0]),
    .clear      (part_clear_port[0]),
    .out_valid  (part_out_valid[0]),
    .out_data   (part_out_data[0]),
    .out_last   (part_out_last[0]),
    .out_credit (part_out_credit[0]),
    .out_hold   (part_out_hold[0]),
    .out_idle   (part_out_idle[0]),
    .bist_en    (part_bist_en[0]),
    .bist_we    (part_bist_we[0]),
    .bist_re    (part_bist_re[0]),
    .bist_addr  (part_bist_addr[0]),
    .bist_data  (part_bist_data[0]),
    .bist_clear (part_bist_clear[0]),
    .bist_fail  (part_bist_fail[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[0 +: PART_SCAN_CHAINS]),
    .scan_out   (part_scan_out[0])
  );

  ctp_part u_part1 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n_sync),
    .part_id    (2'd1),
    .wr_valid   (part_wr_valid[1]),
    .wr_stack   (part_wr_stack[1]),
    .wr_bank    (part_wr_bank[1]),
    .wr_addr    (part_wr_addr[1]),
    .wr_data    (part_wr_data[1]),
    .rd_valid   (part_rd_valid[1]),
    .rd_flush   (part_rd_flush[1]),
    .rd_stack   (part_rd_stack[1]),
    .rd_index   (part_rd_index[1]),
    .rd_weight  (part_rd_weight[1]),
    .rd_pair    (part_rd_pair[1]),
    .rd_sample  (part_rd_sample[1]),
    .clear      (part_clear_port[1]),
    .out_valid  (part_out_valid[1]),
    .out_data   (part_out_data[1]),
    .out_last   (part_out_last[1]),
    .out_credit (part_out_credit[1]),
    .out_hold   (part_out_hold[1]),
    .out_idle   (part_out_idle[1]),
    .bist_en    (part_bist_en[1]),
    .bist_we    (part_bist_we[1]),
    .bist_re    (part_bist_re[1]),
    .bist_addr  (part_bist_addr[1]),
    .bist_data  (part_bist_data[1]),
    .bist_clear (part_bist_clear[1]),
    .bist_fail  (part_bist_fail[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[1 * PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out   (part_scan_out[1])
  );

  ctp_part u_part2 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n_sync),
    .part_id    (2'd2),
    .wr_valid   (part_wr_valid[2]),
    .wr_stack   (part_wr_stack[2]),
    .wr_bank    (part_wr_bank[2]),
    .wr_addr    (part_wr_addr[2]),
    .wr_data    (part_wr_data[2]),
    .rd_valid   (part_rd_valid[2]),
    .rd_flush   (part_rd_flush[2]),
    .rd_stack   (part_rd_stack[2]),
    .rd_index   (part_rd_index[2]),
    .rd_weight  (part_rd_weight[2]),
    .rd_pair    (part_rd_pair[2]),
    .rd_sample  (part_rd_sample[2]),
    .clear      (part_clear_port[2]),
    .out_valid  (part_out_valid[2]),
    .out_data   (part_out_data[2]),
    .out_last   (part_out_last[2]),
    .out_credit (part_out_credit[2]),
    .out_hold   (part_out_hold[2]),
    .out_idle   (part_out_idle[2]),
    .bist_en    (part_bist_en[2]),
    .bist_we    (part_bist_we[2]),
    .bist_re    (part_bist_re[2]),
    .bist_addr  (part_bist_addr[2]),
    .bist_data  (part_bist_data[2]),
    .bist_clear (part_bist_clear[2]),
    .bist_fail  (part_bist_fail[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[2 * PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out   (part_scan_out[2])
  );

  ctp_part u_part3 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n_sync),
    .part_id    (2'd3),
    .wr_valid   (part_wr_valid[3]),
    .wr_stack   (part_wr_stack[3]),
    .wr_bank    (part_wr_bank[3]),
    .wr_addr    (part_wr_addr[3]),
    .wr_data    (part_wr_data[3]),
    .rd_valid   (part_rd_valid[3]),
    .rd_flush   (part_rd_flush[3]),
    .rd_stack   (part_rd_stack[3]),
    .rd_index   (part_rd_index[3]),
    .rd_weight  (part_rd_weight[3]),
    .rd_pair    (part_rd_pair[3]),
    .rd_sample  (part_rd_sample[3]),
    .clear      (part_clear_port[3]),
    .out_valid  (part_out_valid[3]),
    .out_data   (part_out_data[3]),
    .out_last   (part_out_last[3]),
    .out_credit (part_out_credit[3]),
    .out_hold   (part_out_hold[3]),
    .out_idle   (part_out_idle[3]),
    .bist_en    (part_bist_en[3]),
    .bist_we    (part_bist_we[3]),
    .bist_re    (part_bist_re[3]),
    .bist_addr  (part_bist_addr[3]),
    .bist_data  (part_bist_data[3]),
    .bist_clear (part_bist_clear[3]),
    .bist_fail  (part_bist_fail[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[3 * PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out   (part_scan_out[3])
  );

endmodule
