// Partition unit testbench

module ctp_part_tb;

  localparam int CHAINS = ctp_pkg::PART_SCAN_CHAINS;
  localparam int SEGMENTS = 2;
  localparam int PAIRS = 8;
  localparam int FRAME_COMMANDS = 128;
  localparam int PAIR_BEATS = 64;
  localparam int ABORT_WAIT = 256;
  localparam int DRAIN_LIMIT = 40000;
  localparam longint WATCHDOG_CYCLES = 200000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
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
  logic        clear;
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

  // Drive every stimulus at the falling edge. Verilator can run a task's
  // assignments at the rising edge before some processes of the design and
  // after others, so a write could be taken without its data.
  real period_ns = 7.142;
  always #(period_ns * 0.5ns) clk = ~clk;

  // stored samples and table
  int sample_store [SEGMENTS][128][16];
  int table_index [128];
  int table_weight [128];
  int expected_a [SEGMENTS][PAIRS][64];
  int expected_b [SEGMENTS][PAIRS][64];

  string test_name = "stream";
  int errors = 0;
  int beats = 0;
  int hold_cycles = 0;
  int stall_mode = 0;
  int gap_percent = 0;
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
  logic        issue_clear = 1'b0;
  logic        issue_valid = 1'b0;
  logic        issue_flush;
  logic        issue_stack;
  logic [6:0]  issue_index;
  logic [7:0]  issue_weight;
  logic [2:0]  issue_pair;
  logic [6:0]  issue_sample;
  logic [28:0] command_pipe [3];
  logic [2:0]  hold_pipe;
  int          frame_issued = 0;

  always @(posedge clk) begin
    command_pipe[0] <= {issue_clear, issue_valid, issue_flush, issue_stack, issue_index, issue_weight, issue_pair, issue_sample};
    command_pipe[1] <= command_pipe[0];
    command_pipe[2] <= command_pipe[1];
    hold_pipe <= {hold_pipe[1:0], out_hold};
    if (out_hold) begin
      hold_cycles++;
    end
  end

  assign {clear, rd_valid, rd_flush, rd_stack, rd_index, rd_weight, rd_pair, rd_sample} = rst_n ? command_pipe[2] : '0;

  task automatic issue(bit flush, bit stack, int pair, int sample);
    // wait for a cycle in which the sequencer does not see out_hold
    do begin
      @(negedge clk);
      issue_valid <= 1'b0;
    end while (hold_pipe[2]);
    issue_valid <= 1'b1;
    issue_flush <= flush;
    issue_stack <= stack;
    issue_index <= flush ? 7'd0 : 7'(table_index[sample]);
    issue_weight <= flush ? 8'd0 : 8'(table_weight[sample]);
    issue_pair <= 3'(pair);
    issue_sample <= 7'(sample);
    @(negedge clk);
    issue_valid <= 1'b0;
    frame_issued = (frame_issued + 1) % FRAME_COMMANDS;
  endtask

  // Wait a random number of cycles after a command in the gaps run
  task automatic random_gap();
    if (gap_percent > 0 && $urandom_range(0, 99) < gap_percent) begin
      repeat ($urandom_range(1, 30)) @(negedge clk);
    end
  endtask

  // Send clear down the command path, optionally beside a real command
  // The command beside the clear must be dropped, so it starts no frame.
  task automatic send_clear(bit with_command);
    @(negedge clk);
    issue_clear <= 1'b1;
    issue_valid <= with_command;
    issue_flush <= 1'b0;
    issue_stack <= 1'b0;
    issue_index <= 7'(table_index[0]);
    issue_weight <= 8'(table_weight[0]);
    issue_pair <= 3'd0;
    issue_sample <= 7'd0;
    @(negedge clk);
    issue_clear <= 1'b0;
    issue_valid <= 1'b0;
    frame_issued = 0;
  endtask

  // Reset the partition in mid-traffic
  task automatic pulse_reset(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    frame_issued = 0;
  endtask

  // Depth sink: merge takes one beat every fourth cycle, returns a credit
  int queue_data [$];
  int queue_last [$];
  int expected_pairs [$];
  int expect_bin = 0;
  int drain_phase = 0;
  int stall_left = 0;
  bit discard_next = 1'b0;
  logic [2:0] credit_pipe = '0;

  assign out_credit = credit_pipe[2];

  always @(posedge clk) begin
    logic credit_now;
    int data;
    int last;
    int segment;
    int pair;
    int want_a;
    int want_b;
    int want_last;
    credit_now = 1'b0;

    // Drop every beat and credit in flight at a reset or clear
    // A beat loaded in the cycle of the clear still shows at the next edge.
    if (!rst_n || clear) begin
      queue_data.delete();
      queue_last.delete();
      expected_pairs.delete();
      expect_bin = 0;
      discard_next = 1'b1;
    end else begin
      if (out_valid && !discard_next) begin
        queue_data.push_back(out_data);
        queue_last.push_back(out_last);
        if (queue_data.size() > ctp_pkg::OUT_CREDITS) begin
          $error("more beats than credits");
          errors++;
        end
      end
      discard_next = 1'b0;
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
      if (expected_pairs.size() == 0) begin
        if (errors < 10) begin
          $display("beat %08x last %0d with no pair expected", data, last);
        end
        errors++;
      end else begin
        segment = expected_pairs[0] / PAIRS;
        pair = expected_pairs[0] % PAIRS;
        want_a = expected_a[segment][pair][expect_bin];
        want_b = expected_b[segment][pair][expect_bin];
        want_last = int'(pair == 7 && expect_bin == 63);
        if (data != ((want_b << 16) | want_a) || last != want_last) begin
          if (errors < 10) begin
            $display("mismatch segment %0d pair %0d bin %0d: got %08x last %0d, want %04x%04x last %0d",
                     segment, pair, expect_bin, data, last, want_b, want_a, want_last);
          end
          errors++;
        end
        expect_bin++;
        if (expect_bin == PAIR_BEATS) begin
          expect_bin = 0;
          void'(expected_pairs.pop_front());
        end
      end
      if (beats == 0) begin
        first_beat_cycle = cycle;
      end
      last_beat_cycle = cycle;
      beats++;
      credit_now = 1'b1;
    end

    if (!rst_n || clear) begin
      credit_pipe <= '0;
    end else begin
      credit_pipe <= {credit_pipe[1:0], credit_now};
    end
  end

  // Check out_idle against the beats of real pairs still owed
  // out_idle is a register loaded from the input register, so a command seen
  // at one edge can first pull it low two edges later. The partition's reset
  // is retimed by one register, so a command at the first edge after the
  // reset ends is dropped.
  int owed_beats = 0;
  int frame_count = 0;
  bit frame_owes = 1'b0;
  bit owed_last_edge = 1'b0;
  bit reset_last_edge = 1'b1;
  int idle_judged = 0;
  int idle_failures = 0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1 || clear === 1'b1 || reset_last_edge) begin
      owed_beats = 0;
      frame_count = 0;
      frame_owes = 1'b0;
      owed_last_edge = 1'b0;
      reset_last_edge = (rst_n !== 1'b1);
    end else begin

      // Judge the flag
      if (owed_last_edge && owed_beats > 0) begin
        idle_judged++;
        if (out_idle !== 1'b0) begin
          idle_failures++;
          $error("out_idle is %b at cycle %0d with %0d beats of real pairs owed", out_idle, cycle, owed_beats);
          errors++;
        end
      end
      owed_last_edge = (owed_beats > 0);

      // Count the beats sent
      if (out_valid === 1'b1 && owed_beats > 0) begin
        owed_beats--;
      end

      // Follow the FFT input frame of each command
      if (rd_valid === 1'b1) begin
        if (frame_count == 0) begin
          frame_owes = (rd_flush !== 1'b1);
          if (frame_owes) begin
            owed_beats += PAIR_BEATS;
          end
        end else if (frame_owes && rd_flush !== 1'b0) begin
          frame_owes = 1'b0;
          owed_beats -= PAIR_BEATS;
        end
        frame_count = (frame_count + 1) % FRAME_COMMANDS;
      end
    end
  end

  // Issue one pair of a stored segment, then note its beats as expected
  task automatic send_pair(int segment, int pair, int first_wait);
    if (frame_issued != 0) begin
      $display("pair %0d of segment %0d would start at frame position %0d", pair, segment, frame_issued);
      errors++;
    end
    for (int n = 0; n < FRAME_COMMANDS; n++) begin
      issue(1'b0, 1'(segment), pair, n);
      if (n == 0) begin
        repeat (first_wait) @(negedge clk);
      end else begin
        random_gap();
      end
    end
    expected_pairs.push_back(segment * PAIRS + pair);
  endtask

  // Issue one flush frame
  task automatic send_flush_frame();
    for (int n = 0; n < FRAME_COMMANDS; n++) begin
      issue(1'b1, 1'b0, 0, n);
      random_gap();
    end
  endtask

  // Start a pair, wait as the sequencer does before an abort, fill with flushes
  task automatic abort_pair(int segment, int pair, int real_commands);
    $display("pair %0d of segment %0d aborted after %0d commands", pair, segment, real_commands);
    for (int n = 0; n < real_commands; n++) begin
      issue(1'b0, 1'(segment), pair, n);
    end
    repeat (ABORT_WAIT) @(negedge clk);
    for (int n = real_commands; n < FRAME_COMMANDS; n++) begin
      issue(1'b1, 1'b0, 0, n);
    end
  endtask

  // Wait until every expected beat has been taken
  task automatic wait_drained(string step);
    int waited = 0;
    while ((expected_pairs.size() != 0 || queue_data.size() != 0) && waited < DRAIN_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (waited == DRAIN_LIMIT) begin
      $display("%s: %0d pairs still expected after %0d cycles", step, expected_pairs.size(), waited);
      errors++;
    end
    repeat (20) @(negedge clk);
    if (out_idle !== 1'b1) begin
      $display("%s: out_idle is %b with no beat expected", step, out_idle);
      errors++;
    end
    $display("%s: drained at cycle %0d, %0d beats so far", step, cycle, beats);
  endtask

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
        @(negedge clk);
        wr_valid <= 1'b1;
        wr_stack <= 1'(segment);
        wr_bank <= 1'(k);
        wr_addr <= {6'(k >> 1), 2'(j)};
        wr_data <= word;
      end
      @(negedge clk);
      wr_valid <= 1'b0;
      repeat (11) @(negedge clk);
    end
  endtask

  // Run a short March over all five macros through the BIST port
  task automatic bist_pass(logic pattern_written, logic pattern_expected);
    bist_en <= 1'b1;
    repeat (6) @(negedge clk);
    for (int address = 0; address < 4; address++) begin
      @(negedge clk);
      bist_we <= 1'b1;
      bist_addr <= 8'(address);
      bist_data <= pattern_written;
    end
    @(negedge clk);
    bist_we <= 1'b0;
    for (int address = 0; address < 4; address++) begin
      @(negedge clk);
      bist_re <= 1'b1;
      bist_addr <= 8'(address);
      bist_data <= pattern_expected;
    end
    @(negedge clk);
    bist_re <= 1'b0;
    repeat (6) @(negedge clk);
    bist_en <= 1'b0;
    repeat (6) @(negedge clk);
  endtask

  // Every pair of both segments back to back, then two flush frames
  task automatic run_stream();
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        send_pair(segment, pair, 0);
      end
      $display("segment %0d issued at cycle %0d, out_hold seen for %0d cycles", segment, cycle, hold_cycles);
    end
    send_flush_frame();
    send_flush_frame();
    wait_drained("stream");
    $display("%0d beats, first at cycle %0d, last at cycle %0d", beats, first_beat_cycle, last_beat_cycle);
    if (beats != SEGMENTS * PAIRS * PAIR_BEATS) begin
      $display("beats missing");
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
    send_clear(1'b0);
    bist_pass(1'b1, 1'b1);
    $display("BIST flags after matching pass: %05b", bist_fail);
    if (bist_fail != 5'b00000) errors++;
    bist_pass(1'b0, 1'b1);
    $display("BIST flags after mismatching pass: %05b", bist_fail);
    if (bist_fail != 5'b11111) errors++;
    @(negedge clk);
    bist_clear <= 1'b1;
    @(negedge clk);
    bist_clear <= 1'b0;
    repeat (3) @(negedge clk);
    if (bist_fail != 5'b00000) errors++;
  endtask

  // Groups of pairs from a drained partition, with waits between commands
  // The long wait after the first command of a group leaves that command
  // alone in the read pipeline.
  task automatic run_gaps();
    gap_percent = 12;
    for (int group = 0; group < 4; group++) begin
      int first_wait;
      first_wait = (group == 0) ? 40 : $urandom_range(4, 40);
      $display("group %0d: %0d pairs, %0d cycles after the first command", group, 1 + group % 2, first_wait);
      send_pair(group % SEGMENTS, (2 * group) % PAIRS, first_wait);
      if (group % 2 == 1) begin
        send_pair(group % SEGMENTS, (2 * group + 1) % PAIRS, 0);
      end
      send_flush_frame();
      send_flush_frame();
      wait_drained($sformatf("group %0d", group));
    end
  endtask

  // Aborted pairs, after a real pair and after a real pair and a flush frame
  task automatic run_abort();
    send_pair(0, 0, 0);
    abort_pair(0, 1, $urandom_range(1, 127));
    send_flush_frame();
    send_pair(0, 1, 0);
    send_flush_frame();
    abort_pair(0, 2, $urandom_range(1, 127));
    send_pair(0, 2, 0);
    abort_pair(0, 3, 1);
    send_flush_frame();
    send_pair(0, 3, 0);
    send_flush_frame();
    send_flush_frame();
    wait_drained("abort");
    if (beats != 4 * PAIR_BEATS) begin
      $display("%0d beats for 4 pairs", beats);
      errors++;
    end
  endtask

  // Clear while beats are read, clear inside a frame, reset in mid-traffic
  task automatic run_clear();
    int flushes;

    // Clear beside a real command while the first pair's beats are read
    send_pair(0, 0, 0);
    send_pair(0, 1, 0);
    flushes = 0;
    while (flushes < FRAME_COMMANDS && beats < 24) begin
      issue(1'b1, 1'b0, 0, flushes);
      flushes++;
    end
    $display("clear with a command beside it, %0d beats taken, %0d pairs expected", beats, expected_pairs.size());
    send_clear(1'b1);
    repeat (300) @(negedge clk);
    if (out_idle !== 1'b1) begin
      $display("out_idle is %b after the clear", out_idle);
      errors++;
    end
    send_pair(1, 3, 0);
    send_pair(1, 4, 0);
    send_flush_frame();
    send_flush_frame();
    wait_drained("after the first clear");

    // Clear 50 commands into a frame
    send_pair(0, 5, 0);
    for (int n = 0; n < 50; n++) begin
      issue(1'b0, 1'b0, 6, n);
    end
    $display("clear inside a frame at cycle %0d", cycle);
    send_clear(1'b0);
    send_pair(1, 6, 0);
    send_flush_frame();
    send_flush_frame();
    wait_drained("after the second clear");

    // Reset with a pair still in the FFT
    send_pair(0, 7, 0);
    for (int n = 0; n < 64; n++) begin
      issue(1'b1, 1'b0, 0, n);
    end
    $display("reset in mid-traffic at cycle %0d", cycle);
    pulse_reset(10);
    repeat (20) @(negedge clk);
    if (out_idle !== 1'b1) begin
      $display("out_idle is %b after the reset", out_idle);
      errors++;
    end
    send_pair(1, 7, 0);
    send_flush_frame();
    send_flush_frame();
    wait_drained("after the reset");
  endtask

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("clock period %0.3f ns", period_ns);
    end
    void'($value$plusargs("test=%s", test_name));
    if (test_name == "stalls") begin
      stall_mode = 1;
    end
    $display("partition unit bench, run %s", test_name);

    // Reset
    #1ns rst_n = 1'b0;
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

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

    // Run the selected test
    case (test_name)
      "stream", "stalls": run_stream();
      "gaps": run_gaps();
      "abort": run_abort();
      "clear": run_clear();
      default: begin
        $display("unknown run %s", test_name);
        errors++;
      end
    endcase

    $display("out_idle judged at %0d edges with beats owed, %0d failures", idle_judged, idle_failures);
    if (idle_judged == 0) begin
      $display("the idle check judged nothing");
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  always @(posedge clk) begin
    if (cycle == WATCHDOG_CYCLES) begin
      $display("BENCH FAIL watchdog at cycle %0d", cycle);
      $finish;
    end
  end

endmodule
