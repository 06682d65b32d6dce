// Nandina-CTP partition

module ctp_part (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [1:0]  part_id,

  // write commands
  input  logic        wr_valid,
  input  logic        wr_stack,
  input  logic        wr_bank,
  input  logic [7:0]  wr_addr,
  input  logic [47:0] wr_data,

  // read commands
  input  logic        rd_valid,
  input  logic        rd_flush,
  input  logic        rd_stack,
  input  logic [6:0]  rd_index,
  input  logic [7:0]  rd_weight,
  input  logic [2:0]  rd_pair,
  input  logic [6:0]  rd_sample,
  input  logic        clear,

  // depth beats
  output logic        out_valid,
  output logic [31:0] out_data,
  output logic        out_last,
  input  logic        out_credit,
  output logic        out_hold,
  output logic        out_idle,

  // memory BIST
  input  logic        bist_en,
  input  logic        bist_we,
  input  logic        bist_re,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_clear,
  output logic [4:0]  bist_fail,

  // scan
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [ctp_pkg::PART_SCAN_CHAINS-1:0] scan_in,
  output logic [ctp_pkg::PART_SCAN_CHAINS-1:0] scan_out
);

  // input registers
  logic        write_valid;
  logic        write_stack;
  logic        write_bank;
  logic [7:0]  write_addr;
  logic [47:0] write_data;
  logic        command_valid;
  logic        command_flush;
  logic        command_stack;
  logic [6:0]  command_index;
  logic [7:0]  command_weight;
  logic [2:0]  command_pair;
  logic [6:0]  command_sample;
  logic        clear_pulse;
  logic        credit_return;
  logic        bist_enable;
  logic        bist_write;
  logic        bist_read;
  logic [7:0]  bist_address;
  logic        bist_pattern;
  logic        bist_flag_clear;

  // write buffer
  logic        buffer_valid;
  logic        buffer_stack;
  logic        buffer_bank;
  logic [7:0]  buffer_addr;
  logic [47:0] buffer_data;
  logic        buffer_pop;

  // read front end
  logic        lane_valid;
  logic        lane_real;
  logic        lane_swap;
  logic        lane_top;
  logic [7:0]  lane_weight;
  logic [6:0]  lane_sample;
  logic        lane_last_pair;
  logic [23:0] lane_bank0;
  logic [23:0] lane_bank1;
  logic        banks_busy;
  logic        interp_busy;

  // FFT
  logic               fft_advance;
  logic               fft_real;
  logic               fft_last_pair;
  logic signed [15:0] fft_in_re;
  logic signed [15:0] fft_in_im;
  logic               fft_out_advance;
  logic signed [15:0] fft_out_re;
  logic signed [15:0] fft_out_im;

  // back end
  logic        beat_space;
  logic        beat_issue;
  logic        beat_last;
  logic [31:0] reorder_data;
  logic        reorder_hazard;
  logic        reorder_quiet;
  logic        output_quiet;

  // The strap has no use inside the partition, and the scan chains are
  // stitched in layout.
  assign scan_out = '0;

  // Retime the reset at the port, so that its large fan-out starts from a
  // register of the partition's own.
  logic rst_n;

  ctp_reset_retime u_reset_retime (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .rst_n_retimed (rst_n)
  );

  // Register every functional input
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      command_valid <= 1'b0;
      clear_pulse <= 1'b0;
      credit_return <= 1'b0;
      bist_enable <= 1'b0;
      bist_write <= 1'b0;
      bist_read <= 1'b0;
      bist_flag_clear <= 1'b0;
    end else begin
      write_valid <= wr_valid;
      command_valid <= rd_valid;
      clear_pulse <= clear;
      credit_return <= out_credit;
      bist_enable <= bist_en;
      bist_write <= bist_we;
      bist_read <= bist_re;
      bist_flag_clear <= bist_clear;
    end
  end

  always_ff @(posedge core_clk) begin
    if (wr_valid) begin
      write_stack <= wr_stack;
      write_bank <= wr_bank;
      write_addr <= wr_addr;
      write_data <= wr_data;
    end
    if (rd_valid) begin
      command_flush <= rd_flush;
      command_stack <= rd_stack;
      command_index <= rd_index;
      command_weight <= rd_weight;
      command_pair <= rd_pair;
      command_sample <= rd_sample;
    end
    bist_address <= bist_addr;
    bist_pattern <= bist_data;
  end

  // Buffer writes until a cycle without reads
  ctp_part_write_buffer u_write_buffer (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .clear      (clear_pulse),
    .push       (write_valid),
    .push_stack (write_stack),
    .push_bank  (write_bank),
    .push_addr  (write_addr),
    .push_data  (write_data),
    .pop        (buffer_pop),
    .head_valid (buffer_valid),
    .head_stack (buffer_stack),
    .head_bank  (buffer_bank),
    .head_addr  (buffer_addr),
    .head_data  (buffer_data)
  );

  // Read both samples from the stack banks
  ctp_part_banks u_banks (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .clear          (clear_pulse),
    .command_valid  (command_valid),
    .command_flush  (command_flush),
    .command_stack  (command_stack),
    .command_index  (command_index),
    .command_weight (command_weight),
    .command_pair   (command_pair),
    .command_sample (command_sample),
    .write_valid    (buffer_valid),
    .write_stack    (buffer_stack),
    .write_bank     (buffer_bank),
    .write_addr     (buffer_addr),
    .write_data     (buffer_data),
    .write_pop      (buffer_pop),
    .lane_valid     (lane_valid),
    .lane_real      (lane_real),
    .lane_swap      (lane_swap),
    .lane_top       (lane_top),
    .lane_weight    (lane_weight),
    .lane_sample    (lane_sample),
    .lane_last_pair (lane_last_pair),
    .lane_bank0     (lane_bank0),
    .lane_bank1     (lane_bank1),
    .busy           (banks_busy),
    .bist_en        (bist_enable),
    .bist_we        (bist_write),
    .bist_re        (bist_read),
    .bist_addr      (bist_address),
    .bist_data      (bist_pattern),
    .bist_clear     (bist_flag_clear),
    .bist_fail      (bist_fail[3:0])
  );

  // Resample and window both pixels
  ctp_part_interp u_interp (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .clear          (clear_pulse),
    .lane_valid     (lane_valid),
    .lane_real      (lane_real),
    .lane_swap      (lane_swap),
    .lane_top       (lane_top),
    .lane_weight    (lane_weight),
    .lane_sample    (lane_sample),
    .lane_last_pair (lane_last_pair),
    .lane_bank0     (lane_bank0),
    .lane_bank1     (lane_bank1),
    .fft_advance    (fft_advance),
    .fft_real       (fft_real),
    .fft_last_pair  (fft_last_pair),
    .fft_re         (fft_in_re),
    .fft_im         (fft_in_im),
    .busy           (interp_busy)
  );

  // Transform the pair
  ctp_fft u_fft (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .clear       (clear_pulse),
    .test_enable (scan_en),
    .advance     (fft_advance),
    .in_re       (fft_in_re),
    .in_im       (fft_in_im),
    .out_advance (fft_out_advance),
    .out_re      (fft_out_re),
    .out_im      (fft_out_im)
  );

  // Reorder the bins
  ctp_part_reorder u_reorder (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .clear        (clear_pulse),
    .in_advance   (fft_advance),
    .in_real      (fft_real),
    .in_last_pair (fft_last_pair),
    .out_advance  (fft_out_advance),
    .out_re       (fft_out_re),
    .out_im       (fft_out_im),
    .space        (beat_space),
    .beat_issue   (beat_issue),
    .beat_last    (beat_last),
    .read_data    (reorder_data),
    .hazard       (reorder_hazard),
    .quiet        (reorder_quiet),
    .bist_en      (bist_enable),
    .bist_we      (bist_write),
    .bist_re      (bist_read),
    .bist_addr    (bist_address),
    .bist_data    (bist_pattern),
    .bist_clear   (bist_flag_clear),
    .bist_fail    (bist_fail[4])
  );

  // Separate, estimate magnitudes and send on credits
  ctp_part_output u_output (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .clear      (clear_pulse),
    .beat_issue (beat_issue),
    .beat_last  (beat_last),
    .read_data  (reorder_data),
    .space      (beat_space),
    .quiet      (output_quiet),
    .credit     (credit_return),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_last   (out_last)
  );

  // Register the flow-control outputs
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_hold <= 1'b0;
      out_idle <= 1'b1;
    end else if (clear_pulse) begin
      out_hold <= 1'b0;
      out_idle <= 1'b1;
    end else begin
      out_hold <= reorder_hazard;
      out_idle <= reorder_quiet && output_quiet && !banks_busy && !interp_busy
               && !(command_valid && !command_flush);
    end
  end

`ifndef SYNTHESIS
  // Hold the checks off until a reset has acted, because a random start
  // leaves the registers unknown until then
  logic checks_armed = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  a_command_spacing: assert property (@(posedge core_clk) disable iff (!rst_n || !checks_armed)
      command_valid |-> !$past(command_valid));
`endif

endmodule
