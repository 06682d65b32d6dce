// Partition unit testbench

module ctp_part_tb;

  localparam int CHAINS = ctp_pkg::PART_SCAN_CHAINS;
  localparam int SEGMENTS = 2;
  localparam int PAIRS = 8;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        wr_valid = 1'b0;
  logic        wr_stack = 1'b0;
  logic        wr_bank = 1'b0;
  logic [7:0]  wr_addr = '0;
  logic [47:0] wr_data = '0;
  logic        rd_valid;
  logic        rd_flush;
  logic        rd_stack;
  logic [6:0]  rd_index;
  logic [7:0]  rd_weight;
  logic [2:0]  rd_pair;
  logic [6:0]  rd_sample;
  logic        clear = 1'b0;
  logic        out_valid;
  logic [31:0] out_data;
  logic        out_last;
  logic        out_credit;
  logic        out_hold;
  logic        out_idle;
  logic        bist_en = 1'b0;
  logic        bist_we = 1'b0;
  logic        bist_re = 1'b0;
  logic [7:0]  bist_addr = '0;
  logic        bist_data = 1'b0;
  logic        bist_clear = 1'b0;
  logic [4:0]  bist_fail;
  logic [CHAINS-1:0] scan_out;

  ctp_part dut (
    .core_clk   (clk),
    .core_rst_n (rst_n),
    .part_id    (2'd1),
    .wr_valid   (wr_valid),
    .wr_stack   (wr_stack),
    .wr_bank    (wr_bank),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .rd_valid   (rd_valid),
    .rd_flush   (rd_flush),
    .rd_stack   (rd_stack),
    .rd_index   (rd_index),
    .rd_weight  (rd_weight),
    .rd_pair    (rd_pair),
    .rd_sample  (rd_sample),
    .clear      (clear),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_last   (out_last),
    .out_credit (out_credit),
    .out_hold   (out_hold),
    .out_idle   (out_idle),
    .bist_en    (bist_en),
    .bist_we    (bist_we),
    .bist_re    (bist_re),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  real period_ns = 7.142;
  always #(period_ns * 0.5ns) clk = ~clk;

  // stored samples and table
  int sample_store [SEGMENTS][128][16];
  int table_index [128];
  int table_weight [128];
  int expected_a [SEGMENTS][PAIRS][64];
  int expected_b [SEGMENTS][PAIRS][64];

  int errors = 0;
  int beats = 0;
  int hold_cycles = 0;
  int stall_mode = 0;
  longint cycle = 0;
  longint first_beat_cycle = 0;
  longint last_beat_cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // Compute the expected depth beats from the specification's arithmetic
  function automatic real cos_turn(int m);
    if ((4 * m) % 128 == 0) begin
      case ((4 * m / 128) % 4)
        0: return 1.0;
        1: return 0.0;
        2: return -1.0;
        default: return 0.0;
      endcase
    end
    return $cos(2.0 * 3.14159265358979323846 * m / 128.0);
  endfunction

  function automatic int round_half_up(real value);
    return int'($floor(value + 0.5));
  endfunction

  function automatic int shift_floor(longint value, int amount);
    return int'(value >>> amount);
  endfunction

  function automatic int bitrev7(int value);
    int result = 0;
    for (int b = 0; b < 7; b++) begin
      result |= ((value >> b) & 1) << (6 - b);
    end
    return result;
  endfunction

  function automatic int magnitude(int re, int im);
    int high;
    int low;
    re = (re < 0) ? -re : re;
    im = (im < 0) ? -im : im;
    high = (re > im) ? re : im;
    low = (re > im) ? im : re;
    return high + (low >> 2) + (low >> 3);
  endfunction

  task automatic compute_expected(int segment, int pair);
    int x_a [128];
    int x_b [128];
    int re [128];
    int im [128];
    int next_re [128];
    int next_im [128];
    int cosine [64];
    int sine [64];
    int bin_re [128];
    int bin_im [128];
    for (int m = 0; m < 64; m++) begin
      cosine[m] = round_half_up(16384.0 * cos_turn(m));
      sine[m] = round_half_up(16384.0 * cos_turn(32 - m));
    end
    for (int k = 0; k < 128; k++) begin
      x_a[k] = sample_store[segment][k][2 * pair];
      x_b[k] = sample_store[segment][k][2 * pair + 1];
    end
    for (int n = 0; n < 128; n++) begin
      int i0 = table_index[n];
      int i1 = (i0 == 127) ? 127 : i0 + 1;
      int h = round_half_up(32767.0 * (0.5 - 0.5 * cos_turn(n)));
      int y_a = x_a[i0] + shift_floor(longint'(table_weight[n]) * (x_a[i1] - x_a[i0]), 8);
      int y_b = x_b[i0] + shift_floor(longint'(table_weight[n]) * (x_b[i1] - x_b[i0]), 8);
      re[n] = shift_floor(longint'(y_a) * h, 12);
      im[n] = shift_floor(longint'(y_b) * h, 12);
    end
    for (int stage = 0; stage < 7; stage++) begin
      int span = 64 >> stage;
      for (int block = 0; block < 128; block += 2 * span) begin
        for (int m = 0; m < span; m++) begin
          int d_re = (re[block + m] - re[block + m + span]) >>> 1;
          int d_im = (im[block + m] - im[block + m + span]) >>> 1;
          int t = m << stage;
          next_re[block + m] = (re[block + m] + re[block + m + span]) >>> 1;
          next_im[block + m] = (im[block + m] + im[block + m + span]) >>> 1;
          next_re[block + m + span] = shift_floor(longint'(d_re) * cosine[t] + longint'(d_im) * sine[t], 14);
          next_im[block + m + span] = shift_floor(longint'(d_im) * cosine[t] - longint'(d_re) * sine[t], 14);
        end
      end
      re = next_re;
      im = next_im;
    end
    for (int r = 0; r < 128; r++) begin
      bin_re[bitrev7(r)] = re[r];
      bin_im[bitrev7(r)] = im[r];
    end
    for (int k = 0; k < 64; k++) begin
      int mirror = (128 - k) % 128;
      int a_re = (bin_re[k] + bin_re[mirror]) >>> 1;
      int a_im = (bin_im[k] - bin_im[mirror]) >>> 1;
      int b_re = (bin_im[k] + bin_im[mirror]) >>> 1;
      int b_im = (bin_re[mirror] - bin_re[k]) >>> 1;
      expected_a[segment][pair][k] = magnitude(a_re, a_im);
      expected_b[segment][pair][k] = magnitude(b_re, b_im);
    end
  endtask

  // Top-level command path: sequencer register, then three cycles to the ports
  logic        issue_valid = 1'b0;
  logic        issue_flush;
  logic        issue_stack;
  logic [6:0]  issue_index;
  logic [7:0]  issue_weight;
  logic [2:0]  issue_pair;
  logic [6:0]  issue_sample;
  logic [27:0] command_pipe [3];
  logic [1:0]  hold_pipe;

  always @(posedge clk) begin
    command_pipe[0] <= {issue_valid, issue_flush, issue_stack, issue_index, issue_weight, issue_pair, issue_sample};
    command_pipe[1] <= command_pipe[0];
    command_pipe[2] <= command_pipe[1];
    hold_pipe <= {hold_pipe[0], out_hold};
    if (out_hold) begin
      hold_cycles++;
    end
  end

  assign {rd_valid, rd_flush, rd_stack, rd_index, rd_weight, rd_pair, rd_sample} = rst_n ? command_pipe[2] : '0;

  task automatic issue(bit flush, bit stack, int pair, int sample);
    // wait for a cycle in which the sequencer does not see out_hold
    do begin
      @(posedge clk);
      issue_valid <= 1'b0;
    end while (hold_pipe[1]);
    issue_valid <= 1'b1;
    issue_flush <= flush;
    issue_stack <= stack;
    issue_index <= flush ? 7'd0 : 7'(table_index[sample]);
    issue_weight <= flush ? 8'd0 : 8'(table_weight[sample]);
    issue_pair <= 3'(pair);
    issue_sample <= 7'(sample);
    @(posedge clk);
    issue_valid <= 1'b0;
  endtask

  // Depth sink: merge takes one beat every fourth cycle, returns a credit
  int queue_data [$];
  int queue_last [$];
  int expect_segment = 0;
  int expect_pair = 0;
  int expect_bin = 0;
  int drain_phase = 0;
  int stall_left = 0;
  logic [2:0] credit_pipe = '0;

  assign out_credit = credit_pipe[2];

  always @(posedge clk) begin
    logic credit_now;
    int data;
    int last;
    int want_a;
    int want_b;
    int want_last;
    credit_now = 1'b0;
    if (out_valid) begin
      queue_data.push_back(out_data);
      queue_last.push_back(out_last);
      if (queue_data.size() > ctp_pkg::OUT_CREDITS) begin
        $error("more beats than credits");
        errors++;
      end
    end
    drain_phase = (drain_phase + 1) % 4;
    if (stall_left > 0) begin
      stall_left--;
    end else if (stall_mode != 0 && $urandom_range(0, 999) < 2) begin
      stall_left = $urandom_range(50, 700);
    end
    if (drain_phase == 0 && stall_left == 0 && queue_data.size() > 0) begin
      data = queue_data.pop_front();
      last = queue_last.pop_front();
      want_a = expected_a[expect_segment][expect_pair][expect_bin];
      want_b = expected_b[expect_segment][expect_pair][expect_bin];
      want_last = int'(expect_pair == 7 && expect_bin == 63);
      if (data != ((want_b << 16) | want_a) || last != want_last) begin
        if (errors < 10) begin
          $display("mismatch segment %0d pair %0d bin %0d: got %08x last %0d, want %04x%04x last %0d",
                   expect_segment, expect_pair, expect_bin, data, last, want_b, want_a, want_last);
        end
        errors++;
      end
      if (beats == 0) begin
        first_beat_cycle = cycle;
      end
      last_beat_cycle = cycle;
      beats++;
      credit_now = 1'b1;
      expect_bin++;
      if (expect_bin == 64) begin
        expect_bin = 0;
        expect_pair++;
        if (expect_pair == PAIRS) begin
          expect_pair = 0;
          expect_segment++;
        end
      end
    end
    credit_pipe <= {credit_pipe[1:0], credit_now};
  end

  // Write one segment into a stack, four words per frame in a burst
  task automatic write_segment(int segment);
    for (int k = 0; k < 128; k++) begin
      for (int j = 0; j < 4; j++) begin
        logic [47:0] word;
        for (int lane = 0; lane < 4; lane++) begin
          int value;
          value = $urandom_range(0, 4095) - 2048;
          if (segment == 0 && k == 40) begin
            value = (lane % 2 == 0) ? 2047 : -2048;
          end
          sample_store[segment][k][4 * j + lane] = value;
          word[12 * lane +: 12] = 12'(value);
        end
        @(posedge clk);
        wr_valid <= 1'b1;
        wr_stack <= 1'(segment);
        wr_bank <= 1'(k);
        wr_addr <= {6'(k >> 1), 2'(j)};
        wr_data <= word;
      end
      @(posedge clk);
      wr_valid <= 1'b0;
      repeat (11) @(posedge clk);
    end
  endtask

  // Run a short March over all five macros through the BIST port
  task automatic bist_pass(logic pattern_written, logic pattern_expected);
    bist_en <= 1'b1;
    repeat (6) @(posedge clk);
    for (int address = 0; address < 4; address++) begin
      @(posedge clk);
      bist_we <= 1'b1;
      bist_addr <= 8'(address);
      bist_data <= pattern_written;
    end
    @(posedge clk);
    bist_we <= 1'b0;
    for (int address = 0; address < 4; address++) begin
      @(posedge clk);
      bist_re <= 1'b1;
      bist_addr <= 8'(address);
      bist_data <= pattern_expected;
    end
    @(posedge clk);
    bist_re <= 1'b0;
    repeat (6) @(posedge clk);
    bist_en <= 1'b0;
    repeat (6) @(posedge clk);
  endtask

  initial begin
    int watchdog_cycles;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("clock period %0.3f ns", period_ns);
    end
    if ($test$plusargs("stalls")) begin
      stall_mode = 1;
    end
    $display("partition unit bench, stall mode %0d", stall_mode);

    // Reset
    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);

    // Load a table with an entry at i = 127
    for (int n = 0; n < 128; n++) begin
      table_index[n] = (n * 127 + $urandom_range(0, 60)) / 128;
      table_weight[n] = $urandom_range(0, 255);
    end
    table_index[127] = 127;
    table_weight[127] = 255;
    table_index[5] = 126;
    table_weight[5] = 255;

    // Write both stacks
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      write_segment(segment);
      for (int pair = 0; pair < PAIRS; pair++) begin
        compute_expected(segment, pair);
      end
      $display("segment %0d written", segment);
    end

    // Read every pair, then two flush frames
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        for (int n = 0; n < 128; n++) begin
          issue(1'b0, 1'(segment), pair, n);
        end
      end
      $display("segment %0d issued at cycle %0d, out_hold seen for %0d cycles", segment, cycle, hold_cycles);
    end
    for (int n = 0; n < 256; n++) begin
      issue(1'b1, 1'b0, 0, n % 128);
    end

    // Wait for the last beat
    watchdog_cycles = 0;
    while (beats < SEGMENTS * PAIRS * 64 && watchdog_cycles < 200000) begin
      @(posedge clk);
      watchdog_cycles++;
    end
    repeat (20) @(posedge clk);
    $display("%0d beats, first at cycle %0d, last at cycle %0d", beats, first_beat_cycle, last_beat_cycle);
    if (beats != SEGMENTS * PAIRS * 64) begin
      $display("beats missing");
      errors++;
    end
    if (!out_idle) begin
      $display("out_idle low after the last beat");
      errors++;
    end
    if (stall_mode == 0) begin
      $display("FIGURE cycles %0d", last_beat_cycle - first_beat_cycle);
      if (hold_cycles != 0) begin
        $display("out_hold asserted in steady state");
        errors++;
      end
    end

    // BIST: a clean pass, then a pass that must fail every macro
    clear <= 1'b1;
    @(posedge clk);
    clear <= 1'b0;
    bist_pass(1'b1, 1'b1);
    $display("BIST flags after matching pass: %05b", bist_fail);
    if (bist_fail != 5'b00000) errors++;
    bist_pass(1'b0, 1'b1);
    $display("BIST flags after mismatching pass: %05b", bist_fail);
    if (bist_fail != 5'b11111) errors++;
    @(posedge clk);
    bist_clear <= 1'b1;
    @(posedge clk);
    bist_clear <= 1'b0;
    repeat (3) @(posedge clk);
    if (bist_fail != 5'b00000) errors++;

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
