// Nandina-CTP top-level testbench

`timescale 1ns/1ps

module ctp_tb;

  import ctp_pkg::*;

  localparam int SEGMENT_BEATS = FRAMES * BEATS_PER_FRAME;
  localparam int MAX_SEGMENTS = 8;
  localparam int MAX_BEATS = MAX_SEGMENTS * SEGMENT_BEATS;
  localparam int UNCHECKED = -1;
  localparam int PAIR_BEATS = BINS * PARTS;

  localparam logic [11:0] CTRL_ADDR = 12'h000;
  localparam logic [11:0] STATUS_ADDR = 12'h004;
  localparam logic [11:0] BIST_FAIL_ADDR = 12'h008;
  localparam logic [11:0] BG_BASE = 12'h200;
  localparam logic [11:0] RESAMP_BASE = 12'h400;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0041;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  // IDCODE from Nandina-CTP interface, section TAP instructions
  // The value is typed in rather than taken from ctp_pkg, because the RTL
  // reads that package and a changed constant would otherwise still pass.
  localparam logic [31:0] IDCODE_REVISION_12 = 32'h1C7B_0001;
  localparam logic [31:0] IDCODE_REVISION_13 = 32'h2C7B_0001;

  // writable CTRL bits, RAW (bit 1) from revision 1.3 on
  localparam logic [31:0] CTRL_BITS_REVISION_12 = 32'h0000_00f1;
  localparam logic [31:0] CTRL_BITS_REVISION_13 = 32'h0000_00f3;

  // revision of the specification that the run checks (+revision=1.3 or 1.4)
  // Revision 1.4 keeps every change of 1.3, so revision_13 is set for both.
  bit revision_13 = 1'b0;
  bit revision_14 = 1'b0;
  logic [31:0] expected_idcode = IDCODE_REVISION_12;
  logic [31:0] ctrl_bits = CTRL_BITS_REVISION_12;

  // Latency bound from the last camera beat of a segment to its dep_last
  localparam int IDLE_LATENCY_BOUND = 8000;

  // clocks
  real core_period_ns = 7.142;
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic tck = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #3.1;
    forever #7.1425 fab_clk = ~fab_clk;
  end

  initial begin
    #11.0;
    forever #25.0 tck = ~tck;
  end

  // resets and ports
  // Start released, so that asserting the resets is an edge that every
  // flop sees, whatever state a netlist simulation starts from.
  logic core_rst_n = 1'b1;
  logic fab_rst_n = 1'b1;
  logic trst_n = 1'b1;

  logic        cam_valid = 1'b0;
  logic        cam_ready;
  logic [47:0] cam_data = '0;
  logic        cam_first = 1'b0;
  logic        dep_valid;
  logic        dep_ready = 1'b0;
  logic [31:0] dep_data;
  logic        dep_last;

  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;

  logic tms = 1'b0;
  logic tdi = 1'b0;
  logic tdo;

  logic                   scan_en = 1'b0;
  logic                   test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  // single slave, so the bus ready is the slave's own
  assign ahb_hready = ahb_hreadyout;

  ctp_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .cam_valid     (cam_valid),
    .cam_ready     (cam_ready),
    .cam_data      (cam_data),
    .cam_first     (cam_first),
    .dep_valid     (dep_valid),
    .dep_ready     (dep_ready),
    .dep_data      (dep_data),
    .dep_last      (dep_last),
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
    .tck           (tck),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .trst_n        (trst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int checker_errors;

  ctp_tb_checker protocol (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .cam_valid     (cam_valid),
    .cam_ready     (cam_ready),
    .dep_valid     (dep_valid),
    .dep_ready     (dep_ready),
    .dep_data      (dep_data),
    .dep_last      (dep_last),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_htrans    (ahb_htrans),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .error_count   (checker_errors)
  );

  // errors and the end of a run
  string test_name = "workload";
  int error_count = 0;
  int errors_shown = 0;

  task automatic note_error(string text);
    error_count++;
    if (errors_shown < 30) begin
      errors_shown++;
      $display("[%0t] ERROR %s", $time, text);
    end
  endtask

  int segments_done = 0;
  int depth_beats = 0;
  int beats_compared = 0;
  int mismatches = 0;

  task automatic finish_run();
    int total;
    total = error_count + checker_errors;
    $display("[%0t] %s: %0d segments complete, %0d depth beats compared, %0d mismatches, %0d protocol errors, %0d other errors",
             $time, test_name, segments_done, beats_compared, mismatches, checker_errors, error_count);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %s, %0d errors", test_name, total);
      $error("run %s failed", test_name);
    end
    $finish;
  endtask

  task automatic fail_now(string text);
    note_error(text);
    finish_run();
  endtask

  // cycle count and watchdog
  longint cycle = 0;
  longint watchdog_cycles = 60000;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (cycle == watchdog_cycles)
      fail_now($sformatf("watchdog: run not finished after %0d core cycles", watchdog_cycles));
  end

  // random numbers
  int unsigned random_state = 32'h2545_f491;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return percent >= 100 || (next_random() % 100) < percent;
  endfunction

  // case data
  logic [47:0] beat_memory [MAX_BEATS];
  logic [31:0] depth_memory [MAX_BEATS];
  logic [31:0] resamp_memory [FRAMES];
  logic [31:0] bg_memory [MAX_SEGMENTS * FRAMES];
  logic [31:0] ctrl_memory [MAX_SEGMENTS * FRAMES];
  int case_segments = 0;
  int case_ctrl_words = 0;

  function automatic int count_words(string path);
    int fd;
    int words;
    string line;
    logic [63:0] value;
    fd = $fopen(path, "r");
    if (fd == 0)
      return -1;
    words = 0;
    while ($fgets(line, fd) > 0) begin
      if ($sscanf(line, "%h", value) == 1)
        words++;
    end
    $fclose(fd);
    return words;
  endfunction

  task automatic load_case(string name);
    string directory;
    int beat_words;
    int depth_words;
    directory = {"tests/cases/", name};
    beat_words = count_words({directory, "/beats.hex"});
    depth_words = count_words({directory, "/depth.hex"});
    case_ctrl_words = count_words({directory, "/ctrl.hex"});
    if (beat_words <= 0 || beat_words % SEGMENT_BEATS != 0 || beat_words > MAX_BEATS)
      fail_now($sformatf("%s/beats.hex: %0d words, expected whole segments", directory, beat_words));
    if (depth_words != beat_words)
      fail_now($sformatf("%s/depth.hex: %0d words, beats.hex has %0d", directory, depth_words, beat_words));
    if (count_words({directory, "/resamp.hex"}) != FRAMES
        || (case_ctrl_words != 1 && case_ctrl_words != beat_words / BEATS_PER_FRAME)
        || count_words({directory, "/bg.hex"}) != beat_words / BEATS_PER_FRAME)
      fail_now($sformatf("%s: resamp.hex, bg.hex or ctrl.hex has the wrong length", directory));
    $readmemh({directory, "/beats.hex"}, beat_memory, 0, beat_words - 1);
    $readmemh({directory, "/depth.hex"}, depth_memory, 0, depth_words - 1);
    $readmemh({directory, "/resamp.hex"}, resamp_memory);
    $readmemh({directory, "/bg.hex"}, bg_memory, 0, beat_words / BEATS_PER_FRAME - 1);
    $readmemh({directory, "/ctrl.hex"}, ctrl_memory, 0, case_ctrl_words - 1);
    case_segments = beat_words / SEGMENT_BEATS;
    $display("[%0t] case %s: %0d segments, CTRL %08h%s", $time, name, case_segments, ctrl_memory[0],
             case_ctrl_words == 1 ? "" : " at the first frame, one value for each frame");
  endtask

  // camera source
  int feed_segment [32];
  int feed_count = 0;
  int feed_index = 0;
  int feed_beat = 0;
  int source_count = 0;
  int source_limit = 32'h7fff_ffff;
  int source_rate = 100;
  int source_interval = 1;
  int source_gap = 0;
  int extra_first_index = -1;
  int extra_first_beat = -1;
  longint source_accept_cycle = 0;
  int mark_count = -1;
  longint mark_cycle = 0;
  realtime mark_time = 0.0;
  int mark_depth_beats = 0;

  task automatic feed(int segment);
    feed_segment[feed_count] = segment;
    feed_count++;
  endtask

  always @(posedge core_clk) begin
    if (source_gap > 0)
      source_gap--;
    if (cam_valid && cam_ready) begin
      source_gap = source_interval - 1;
      source_count++;
      source_accept_cycle = cycle;
      if (source_count == mark_count) begin
        mark_cycle = cycle;
        mark_time = $realtime;
        mark_depth_beats = depth_beats;
      end
      feed_beat++;
      if (feed_beat == SEGMENT_BEATS) begin
        feed_beat = 0;
        feed_index++;
      end
    end
    if (!(cam_valid && !cam_ready)) begin
      if (feed_index < feed_count && source_count < source_limit && source_gap == 0 && chance(source_rate)) begin
        cam_valid <= 1'b1;
        cam_data <= beat_memory[feed_segment[feed_index] * SEGMENT_BEATS + feed_beat];
        cam_first <= feed_beat == 0 || (feed_index == extra_first_index && feed_beat == extra_first_beat);
      end else begin
        cam_valid <= 1'b0;
        cam_first <= 1'b0;
      end
    end
  end

  // depth sink
  int sink_rate = 100;
  bit sink_stall = 1'b0;

  always @(posedge core_clk)
    dep_ready <= !sink_stall && chance(sink_rate);

  // scoreboard
  int plan_segment [32];
  int plan_count = 0;
  int plan_index = 0;
  int plan_beat = 0;
  longint last_cycle [32];
  realtime last_time [32];
  bit corrupt_expected = 1'b0;

  task automatic expect_segment(int segment);
    plan_segment[plan_count] = segment;
    plan_count++;
  endtask

  task automatic abandon_expected();
    plan_index = plan_count;
    plan_beat = 0;
  endtask

  // camera order of the stack release cases
  // A depth beat of case segment k needs every frame that the table reads,
  // so it may not leave before the camera has given the last beat of frame
  // max(min(i + 1, 127)) of that segment. Each segment is reported once,
  // and always printed, because the mismatches that usually follow would
  // use up the printed errors.
  int order_segments = 0;
  int order_plan_base = 0;
  int order_source_base = 0;
  int order_frame = 0;
  int order_beats = 0;
  int order_reported = -1;

  task automatic check_camera_order(int source_base, int plan_base, int segments, string what);
    order_frame = 0;
    for (int n = 0; n < FRAMES; n++) begin
      int needed;
      needed = resamp_memory[n][6:0] == 7'd127 ? 127 : int'(resamp_memory[n][6:0]) + 1;
      if (needed > order_frame)
        order_frame = needed;
    end
    order_beats = (order_frame + 1) * BEATS_PER_FRAME;
    order_source_base = source_base;
    order_plan_base = plan_base;
    order_reported = -1;
    order_segments = segments;
    $display("[%0t] %s: no depth beat of a segment may leave before its camera beat %0d (end of frame %0d)", $time,
             what, order_beats - 1, order_frame);
  endtask

  task automatic check_depth_order();
    int index;
    int accepted;
    index = plan_index - order_plan_base;
    if (order_segments == 0 || index < 0 || index >= order_segments || plan_index == order_reported)
      return;
    accepted = source_count - order_source_base - index * SEGMENT_BEATS;
    if (accepted < order_beats) begin
      order_reported = plan_index;
      error_count++;
      $display("[%0t] ERROR depth beat %0d of case segment %0d left with %0d camera beats of that segment accepted, before beat %0d (end of frame %0d)",
               $time, plan_beat, index, accepted < 0 ? 0 : accepted, order_beats - 1, order_frame);
    end
  endtask

  always @(posedge core_clk) begin
    if (dep_valid === 1'b1 && dep_ready) begin
      int segment;
      logic [31:0] expected;
      bit expected_last;
      depth_beats++;
      if (plan_index >= plan_count) begin
        note_error($sformatf("depth beat %08h (last %0d) while no segment is expected", dep_data, dep_last));
      end else begin
        segment = plan_segment[plan_index];
        check_depth_order();
        expected_last = plan_beat == SEGMENT_BEATS - 1;
        if (dep_last !== expected_last)
          note_error($sformatf("dep_last %0d on beat %0d of expected segment %0d", dep_last, plan_beat, plan_index));
        if (segment != UNCHECKED) begin
          expected = depth_memory[segment * SEGMENT_BEATS + plan_beat];
          if (corrupt_expected && segment == 0 && plan_beat == 1000)
            expected = expected ^ 32'h0000_0100;
          beats_compared++;
          if (dep_data !== expected) begin
            mismatches++;
            note_error($sformatf("segment %0d beat %0d (pair %0d bin %0d partition %0d): dep_data %08h, expected %08h",
                                 segment, plan_beat, plan_beat / PAIR_BEATS, (plan_beat / PARTS) % BINS,
                                 plan_beat % PARTS, dep_data, expected));
          end
        end
        plan_beat++;
        if (expected_last) begin
          last_cycle[plan_index] = cycle;
          last_time[plan_index] = $realtime;
          segments_done++;
          if (segment == UNCHECKED)
            $display("[%0t] cycle %0d: segment %0d complete, unchecked", $time, cycle, plan_index);
          else
            $display("[%0t] cycle %0d: segment %0d complete (case segment %0d), %0d beats compared, %0d mismatches so far",
                     $time, cycle, plan_index, segment, beats_compared, mismatches);
          plan_index++;
          plan_beat = 0;
        end
      end
    end
  end

  // waits with time-outs
  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_segments(int count, int limit, string what);
    longint start;
    start = cycle;
    while (segments_done < count) begin
      @(posedge core_clk);
      if (cycle - start > limit)
        fail_now($sformatf("%s: %0d of %0d segments complete after %0d cycles", what, segments_done, count, limit));
    end
  endtask

  task automatic wait_source(int count, int limit, string what);
    longint start;
    start = cycle;
    while (source_count < count) begin
      @(posedge core_clk);
      if (cycle - start > limit)
        fail_now($sformatf("%s: %0d of %0d camera beats accepted after %0d cycles", what, source_count, count, limit));
    end
  endtask

  task automatic wait_depth_beat(int index, int beat, int limit, string what);
    longint start;
    start = cycle;
    while (plan_index < index || (plan_index == index && plan_beat < beat)) begin
      @(posedge core_clk);
      if (cycle - start > limit)
        fail_now($sformatf("%s: depth beat %0d of segment %0d not reached after %0d cycles", what, beat, index, limit));
    end
  endtask

  // resets
  task automatic start_up(bit release_tap);
    if ($time == 0)
      #1.0;
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    trst_n = 1'b0;
    repeat (12) @(posedge fab_clk);
    #2.3;
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    if (release_tap) begin
      @(negedge tck);
      #1.0;
      trst_n = 1'b1;
    end
    wait_core(20);
  endtask

  task automatic core_reset_assert();
    @(posedge core_clk);
    #(core_period_ns * 0.4);
    core_rst_n = 1'b0;
    abandon_expected();
  endtask

  task automatic core_reset_release();
    @(posedge fab_clk);
    #(1.0);
    core_rst_n = 1'b1;
  endtask

  // AHB-Lite master
  bit ahb_lock = 1'b0;
  int ahb_waits = 0;
  longint ahb_accept_cycle = 0;
  event ahb_address_taken;

  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [2:0] size,
                              input logic [31:0] write_data, output logic [31:0] read_data,
                              output bit error, output bit aborted);
    int waits;
    while (ahb_lock)
      @(posedge fab_clk);
    ahb_lock = 1'b1;
    aborted = 1'b0;
    error = 1'b0;
    read_data = '0;

    // address phase
    #1.0;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = size;
    waits = 0;
    do begin
      @(posedge fab_clk);
      waits++;
      if (waits > 400)
        fail_now($sformatf("AHB address phase at %03h not accepted", address));
    end while (ahb_hready !== 1'b1);
    ahb_accept_cycle = cycle;
    -> ahb_address_taken;

    // data phase
    #1.0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write ? write_data : 32'h0;
    waits = 0;
    forever begin
      @(posedge fab_clk);
      if (!fab_rst_n) begin
        aborted = 1'b1;
        break;
      end
      if (ahb_hreadyout === 1'b1)
        break;
      waits++;
      if (waits > 400)
        fail_now($sformatf("AHB %s at %03h: no response after %0d wait states", write ? "write" : "read", address, waits));
    end
    ahb_waits = waits;
    if (!aborted) begin
      read_data = ahb_hrdata;
      error = ahb_hresp;
    end
    ahb_lock = 1'b0;
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data, output bit error);
    bit aborted;
    ahb_transfer(1'b0, address, 3'd2, 32'h0, data, error, aborted);
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data, output bit error);
    logic [31:0] unused;
    bit aborted;
    ahb_transfer(1'b1, address, 3'd2, data, unused, error, aborted);
  endtask

  task automatic ahb_write_ok(logic [11:0] address, logic [31:0] data);
    bit error;
    ahb_write(address, data, error);
    if (error)
      note_error($sformatf("AHB write %08h to %03h: ERROR response", data, address));
  endtask

  task automatic ahb_check(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    bit error;
    ahb_read(address, data, error);
    if (error)
      note_error($sformatf("AHB read of %s (%03h): ERROR response", what, address));
    else if (data !== expected)
      note_error($sformatf("AHB read of %s (%03h): %08h, expected %08h", what, address, data, expected));
  endtask

  function automatic logic [11:0] bg_address(int n);
    return BG_BASE + 12'(4 * n);
  endfunction

  function automatic logic [11:0] resamp_address(int n);
    return RESAMP_BASE + 12'(4 * n);
  endfunction

  // optional trace of the AHB port
  bit ahb_trace = 1'b0;

  always @(posedge fab_clk)
    if (ahb_trace)
      $display("[%0t] ahb rst %0d sel %0d addr %03h trans %0d write %0d size %0d wdata %08h | readyout %0d resp %0d rdata %08h",
               $time, fab_rst_n, ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hwdata,
               ahb_hreadyout, ahb_hresp, ahb_hrdata);

  // JTAG driver
  task automatic tap_clock(input bit tms_value, input bit tdi_value, output bit tdo_value);
    @(negedge tck);
    #1.0;
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_shift_ir(input logic [3:0] instruction, output logic [3:0] captured);
    bit out;
    tap_clock(1'b1, 1'b0, out);
    tap_clock(1'b1, 1'b0, out);
    tap_clock(1'b0, 1'b0, out);
    tap_clock(1'b0, 1'b0, out);
    for (int b = 0; b < 4; b++) begin
      tap_clock(b == 3, instruction[b], out);
      captured[b] = out;
    end
    tap_clock(1'b1, 1'b0, out);
    tap_clock(1'b0, 1'b0, out);
  endtask

  task automatic tap_shift_dr(input int length, input logic [63:0] data, output logic [63:0] captured);
    bit out;
    captured = '0;
    tap_clock(1'b1, 1'b0, out);
    tap_clock(1'b0, 1'b0, out);
    tap_clock(1'b0, 1'b0, out);
    for (int b = 0; b < length; b++) begin
      tap_clock(b == length - 1, data[b], out);
      captured[b] = out;
    end
    tap_clock(1'b1, 1'b0, out);
    tap_clock(1'b0, 1'b0, out);
  endtask

  // Scan a data register in two parts with a stop in Pause-DR between them.
  // tdo must stay low outside Shift-DR.
  task automatic tap_shift_dr_paused(input int length, input int first_part, output logic [63:0] captured);
    bit out;
    captured = '0;
    tap_clock(1'b1, 1'b0, out);
    tap_clock(1'b0, 1'b0, out);
    tap_clock(1'b0, 1'b0, out);
    for (int b = 0; b < length; b++) begin
      tap_clock(b == first_part - 1 || b == length - 1, 1'b0, out);
      captured[b] = out;
      if (b == first_part - 1) begin
        tap_clock(1'b0, 1'b0, out);
        tap_clock(1'b0, 1'b0, out);
        if (out !== 1'b0)
          note_error("TAP tdo high in Pause-DR");
        tap_clock(1'b1, 1'b0, out);
        tap_clock(1'b0, 1'b0, out);
      end
    end
    tap_clock(1'b1, 1'b0, out);
    tap_clock(1'b0, 1'b0, out);
  endtask

  // Go from Capture-DR straight to Exit1-DR, through Pause-DR and Exit2-DR to Update-DR.
  task automatic tap_pass_dr_unshifted();
    bit out;
    tap_clock(1'b1, 1'b0, out);
    tap_clock(1'b0, 1'b0, out);
    tap_clock(1'b1, 1'b0, out);
    tap_clock(1'b0, 1'b0, out);
    tap_clock(1'b1, 1'b0, out);
    tap_clock(1'b1, 1'b0, out);
    tap_clock(1'b0, 1'b0, out);
  endtask

  // Stop in Pause-IR for a cycle, entered from Exit1-IR
  task automatic tap_pause_ir();
    bit out;
    tap_clock(1'b0, 1'b0, out);
    tap_clock(1'b0, 1'b0, out);
    if (out !== 1'b0)
      note_error("TAP tdo high in Pause-IR");
  endtask

  // Load an instruction in two parts through Pause-IR, or with no shift at all
  // (skip_shift), which updates the captured 0001 and so selects IDCODE.
  task automatic tap_shift_ir_paused(input logic [3:0] instruction, input bit skip_shift);
    bit out;
    tap_clock(1'b1, 1'b0, out);
    tap_clock(1'b1, 1'b0, out);
    tap_clock(1'b0, 1'b0, out);
    if (skip_shift) begin
      tap_clock(1'b1, 1'b0, out);
      tap_pause_ir();
      tap_clock(1'b1, 1'b0, out);
    end else begin
      tap_clock(1'b0, 1'b0, out);
      for (int b = 0; b < 4; b++) begin
        tap_clock(b == 1 || b == 3, instruction[b], out);
        if (b == 1) begin
          tap_pause_ir();
          tap_clock(1'b1, 1'b0, out);
          tap_clock(1'b0, 1'b0, out);
        end
      end
    end
    tap_clock(1'b1, 1'b0, out);
    tap_clock(1'b0, 1'b0, out);
  endtask

  task automatic tap_reset_by_tms();
    bit out;
    for (int i = 0; i < 5; i++)
      tap_clock(1'b1, 1'b0, out);
    tap_clock(1'b0, 1'b0, out);
  endtask

  task automatic tap_instruction(logic [3:0] instruction);
    logic [3:0] captured;
    tap_shift_ir(instruction, captured);
    if (captured[1:0] !== 2'b01)
      note_error($sformatf("TAP IR captured %04b, expected xx01", captured));
  endtask

  task automatic tap_check_idcode(string what);
    logic [63:0] captured;
    tap_shift_dr(32, 64'h0, captured);
    if (captured[31:0] !== expected_idcode)
      note_error($sformatf("%s: IDCODE %08h, expected %08h", what, captured[31:0], expected_idcode));
    else
      $display("[%0t] %s: IDCODE %08h", $time, what, captured[31:0]);
  endtask

  task automatic tap_check_bypass(string what);
    logic [63:0] captured;
    logic [7:0] pattern;
    pattern = 8'hb5;
    tap_shift_dr(9, {55'h0, 1'b0, pattern}, captured);
    if (captured[0] !== 1'b0 || captured[8:1] !== pattern)
      note_error($sformatf("%s: bypass returned %09b for %08b", what, captured[8:0], pattern));
  endtask

  // Release trst_n on a falling edge with TMS low, so the next rising edge is the first one the TAP sees.
  task automatic tap_release_and_check(string what);
    logic [3:0] captured;
    @(negedge tck);
    #1.0;
    tms = 1'b0;
    trst_n = 1'b1;
    tap_shift_ir(IR_BYPASS, captured);
    if (captured[1:0] !== 2'b01)
      note_error($sformatf("%s: IR captured %04b on the scan from the first edge, expected xx01", what, captured));
    tap_check_bypass({what, ", BYPASS loaded from the first edge"});
    tap_instruction(IR_IDCODE);
    tap_check_idcode(what);
  endtask

  task automatic tap_bist_request(bit value);
    logic [63:0] captured;
    tap_instruction(IR_BIST_CTRL);
    tap_shift_dr(1, {63'h0, value}, captured);
  endtask

  task automatic tap_bist_status(output logic [22:0] status);
    logic [63:0] captured;
    tap_instruction(IR_BIST_STATUS);
    tap_shift_dr(23, 64'h0, captured);
    status = captured[22:0];
  endtask

  // expected depth and table helpers
  task automatic expect_all_checked(int first, int count);
    for (int s = first; s < first + count; s++) begin
      expect_segment(s);
      feed(s);
    end
  endtask

  task automatic check_resamp_table(logic [31:0] values [FRAMES], string what);
    for (int n = 0; n < FRAMES; n++)
      ahb_check(resamp_address(n), values[n], $sformatf("%s RESAMP[%0d]", what, n));
  endtask

  // workload
  // +case names another case than fringe_identity, whose CTRL and RESAMP are
  // written over AHB before the first beat. The power window runs from the
  // camera's first beat of segment 2 to dep_last of the third segment from the
  // end, so that the camera and the depth stream both run all through it.
  task automatic run_workload();
    longint total;
    int figure;
    int intervals;
    string case_name;
    bit own_tables;
    int window_last;
    int power_from_ns;
    int power_to_ns;
    case_name = "fringe_identity";
    own_tables = $value$plusargs("case=%s", case_name);
    load_case(case_name);
    if (case_segments < 6)
      fail_now("the workload needs at least six segments");
    if (case_ctrl_words != 1)
      fail_now($sformatf("case %s gives CTRL for each frame, which the workload does not write", case_name));
    watchdog_cycles = case_segments * SEGMENT_BEATS + 12000 + (own_tables ? 4000 : 0);
    start_up(1'b1);

    // tables of the case
    if (own_tables) begin
      if (ctrl_memory[0] !== CTRL_RESET)
        ahb_write_ok(CTRL_ADDR, ctrl_memory[0]);
      write_resamp_table();
      ahb_check(CTRL_ADDR, ctrl_memory[0], {case_name, " CTRL"});
      ahb_check(resamp_address(FRAMES - 1), resamp_memory[FRAMES - 1], {case_name, " RESAMP[127]"});
      $display("[%0t] cycle %0d: CTRL and RESAMP of case %s written", $time, cycle, case_name);
    end

    mark_count = 2 * SEGMENT_BEATS + 1;
    mark_cycle = 0;
    expect_all_checked(0, case_segments);
    wait_segments(case_segments, case_segments * SEGMENT_BEATS + 10000, "workload");
    for (int s = 1; s < case_segments; s++)
      $display("interval between dep_last of segments %0d and %0d: %0d cycles", s - 1, s, last_cycle[s] - last_cycle[s - 1]);

    intervals = case_segments - 1;
    total = last_cycle[case_segments - 1] - last_cycle[0];
    figure = int'((total + intervals / 2) / intervals);
    $display("mean interval over segments 1 to %0d: %0d cycles in %0d intervals", intervals, total, intervals);
    $display("FIGURE segment_cycles %0d", figure);
    if (figure > SEGMENT_BEATS)
      note_error($sformatf("segment interval %0d cycles exceeds %0d", figure, SEGMENT_BEATS));

    // steady-state window for power
    window_last = case_segments - 3;
    power_from_ns = int'($ceil(mark_time));
    power_to_ns = int'($floor(last_time[window_last]));
    $display("power window: camera beat 0 of segment 2 in cycle %0d (%0d depth beats out by then), dep_last of segment %0d in cycle %0d, last camera beat in cycle %0d",
             mark_cycle, mark_depth_beats, window_last, last_cycle[window_last], source_accept_cycle);
    if (mark_depth_beats == 0 || last_cycle[window_last] >= source_accept_cycle || power_to_ns <= power_from_ns)
      note_error("the power window does not lie where both streams run");
    $display("FIGURE power_from_ns %0d", power_from_ns);
    $display("FIGURE power_to_ns %0d", power_to_ns);
  endtask

  // AHB reads in the background of a run
  // With background_mixed set, every second read is of a BG entry, which the
  // camera's first beat of a frame can hold off for a cycle. RESAMP entries are
  // compared with the identity table while background_identity is set.
  bit background_ahb = 1'b0;
  bit background_mixed = 1'b0;
  bit background_identity = 1'b0;
  int background_errors = 0;
  int background_accesses = 0;
  int background_mismatches = 0;

  task automatic ahb_background();
    logic [31:0] data;
    bit error;
    int entry;
    while (background_ahb) begin
      entry = (background_accesses / 2) % FRAMES;
      if (background_mixed && background_accesses % 2 == 1) begin
        ahb_read(bg_address(entry), data, error);
      end else begin
        entry = background_mixed ? entry : background_accesses % FRAMES;
        ahb_read(resamp_address(entry), data, error);
        if (background_identity && !error && data !== 32'(entry)) begin
          background_mismatches++;
          note_error($sformatf("background read of RESAMP[%0d]: %08h, expected %08h", entry, data, entry));
        end
      end
      background_accesses++;
      if (error)
        background_errors++;
    end
  endtask

  // random backpressure and a long stall in mid-pair
  task automatic stall_sink(int index, int beat, int stall_cycles);
    bit camera_held;
    wait_depth_beat(index, beat, 20000, "backpressure");
    $display("[%0t] cycle %0d: dep_ready held low for %0d cycles at beat %0d of segment %0d (pair %0d, bin %0d)", $time,
             cycle, stall_cycles, plan_beat, index, plan_beat / PAIR_BEATS, (plan_beat / PARTS) % BINS);
    sink_stall = 1'b1;
    camera_held = 1'b0;
    for (int c = 0; c < stall_cycles; c++) begin
      @(posedge core_clk);
      if (c > 100 && dep_valid !== 1'b1)
        note_error($sformatf("dep_valid fell during the dep_ready stall in segment %0d", index));
      if (c > stall_cycles - 100 && !cam_ready)
        camera_held = 1'b1;
    end
    $display("[%0t] stall ends, camera %s, %0d camera beats accepted", $time,
             camera_held ? "held off" : "still accepted", source_count);
    sink_stall = 1'b0;
  endtask

  task automatic run_backpressure();
    load_case("fringe_identity");
    watchdog_cycles = 40000;
    start_up(1'b1);
    source_rate = 70;
    sink_rate = 60;
    void'($value$plusargs("source_rate=%d", source_rate));
    void'($value$plusargs("sink_rate=%d", sink_rate));
    $display("camera valid in %0d%% of cycles, dep_ready in %0d%%", source_rate, sink_rate);
    expect_all_checked(0, 3);

    // RESAMP and BG reads throughout, so table reads meet commands and first beats
    background_ahb = 1'b1;
    background_mixed = 1'b1;
    background_identity = 1'b1;
    fork
      ahb_background();
    join_none

    // Stall at bins 18 and 19 of a pair as well as at bin 25, so that the
    // partitions' readout also stops below beat 32 of a reorder frame.
    stall_sink(0, 2 * PAIR_BEATS + 72, 2000);
    stall_sink(1, 3 * PAIR_BEATS + 100, 5000);
    stall_sink(2, 5 * PAIR_BEATS + 76, 2000);
    wait_segments(3, 20000, "backpressure");

    background_ahb = 1'b0;
    while (ahb_lock)
      @(posedge fab_clk);
    $display("[%0t] %0d background AHB reads, %0d ERROR responses, %0d RESAMP mismatches", $time,
             background_accesses, background_errors, background_mismatches);
    if (background_errors != 0)
      note_error($sformatf("%0d background AHB reads answered ERROR", background_errors));
  endtask

  // table access over AHB
  task automatic run_tables();
    logic [31:0] identity [FRAMES];
    logic [31:0] data;
    bit error;
    bit aborted;
    int shift;
    bit update_enabled;
    int hits_written;
    int hits_updated;

    load_case("fringe_resampled");
    watchdog_cycles = case_segments * SEGMENT_BEATS + 60000;
    start_up(1'b1);

    // reset values
    for (int n = 0; n < FRAMES; n++)
      identity[n] = 32'(n);
    ahb_check(CTRL_ADDR, CTRL_RESET, "CTRL after reset");
    ahb_check(BIST_FAIL_ADDR, 32'h0, "BIST_FAIL after reset");
    ahb_read(STATUS_ADDR, data, error);
    if (error || data[3:1] !== 3'b000 || data[31:5] !== '0)
      note_error($sformatf("STATUS after reset: %08h, error %0d", data, error));
    check_resamp_table(identity, "reset");
    for (int n = 0; n < FRAMES; n++)
      ahb_check(bg_address(n), 32'h0, $sformatf("reset BG[%0d]", n));
    $display("[%0t] reset values of CTRL, STATUS, BIST_FAIL, BG and RESAMP read back", $time);

    // field widths and unused bits
    ahb_write_ok(CTRL_ADDR, 32'hffff_ffff);
    ahb_check(CTRL_ADDR, ctrl_bits, "CTRL with all bits written");
    ahb_write_ok(bg_address(17), 32'hffff_ffff);
    ahb_check(bg_address(17), 32'h0000_7fff, "BG[17] with all bits written");
    ahb_write_ok(resamp_address(99), 32'hffff_ffff);
    ahb_check(resamp_address(99), 32'h0000_ff7f, "RESAMP[99] with all bits written");
    ahb_write_ok(BIST_FAIL_ADDR, 32'hffff_ffff);
    ahb_check(BIST_FAIL_ADDR, 32'h0, "BIST_FAIL after a write");
    for (int b = 0; b < 15; b++) begin
      ahb_write_ok(bg_address(b * 8 + 3), 32'(1) << b);
      ahb_write_ok(resamp_address(b * 8 + 5), (32'(1) << b) & 32'hff7f);
    end
    for (int b = 0; b < 15; b++) begin
      ahb_check(bg_address(b * 8 + 3), 32'(1) << b, $sformatf("BG[%0d] walking one", b * 8 + 3));
      ahb_check(resamp_address(b * 8 + 5), (32'(1) << b) & 32'hff7f, $sformatf("RESAMP[%0d] walking one", b * 8 + 5));
    end

    // unmapped addresses and sub-word accesses
    for (int i = 0; i < 5; i++) begin
      logic [11:0] address;
      address = i == 0 ? 12'h00c : i == 1 ? 12'h100 : i == 2 ? 12'h1fc : i == 3 ? 12'h600 : 12'hffc;
      ahb_write_ok(address, 32'hdead_beef);
      ahb_check(address, 32'h0, $sformatf("unmapped %03h", address));
    end
    ahb_write_ok(bg_address(40), 32'h0000_1234);
    ahb_transfer(1'b1, bg_address(40), 3'd0, 32'h0000_5555, data, error, aborted);
    if (!error)
      note_error("byte write to BG[40]: no ERROR response");
    ahb_transfer(1'b1, bg_address(40) + 12'd2, 3'd1, 32'h5555_0000, data, error, aborted);
    if (!error)
      note_error("halfword write to BG[40]: no ERROR response");
    ahb_transfer(1'b0, resamp_address(3), 3'd0, 32'h0, data, error, aborted);
    if (!error)
      note_error("byte read of RESAMP[3]: no ERROR response");
    ahb_transfer(1'b1, CTRL_ADDR, 3'd3, 32'h0, data, error, aborted);
    if (!error)
      note_error("64-bit write to CTRL: no ERROR response");
    ahb_check(bg_address(40), 32'h0000_1234, "BG[40] after rejected sub-word writes");
    ahb_check(CTRL_ADDR, ctrl_bits, "CTRL after a rejected 64-bit write");
    $display("[%0t] unmapped and sub-word accesses checked", $time);

    // load the case's tables
    ahb_write_ok(CTRL_ADDR, ctrl_memory[0]);
    for (int n = 0; n < FRAMES; n++) begin
      ahb_write_ok(resamp_address(n), resamp_memory[n]);
      ahb_write_ok(bg_address(n), 32'h0);
    end
    ahb_check(CTRL_ADDR, ctrl_memory[0], "CTRL of the case");
    check_resamp_table(resamp_memory, "loaded");
    for (int n = 0; n < FRAMES; n++)
      ahb_check(bg_address(n), 32'h0, $sformatf("cleared BG[%0d]", n));
    for (int n = 0; n < FRAMES; n++)
      if (resamp_memory[n][6:0] == 7'd127 && resamp_memory[n][15:8] == 8'd255)
        $display("RESAMP[%0d] has i = 127, w = 255", n);
    $display("[%0t] tables of the case loaded and read back", $time);

    // run the case
    expect_all_checked(0, case_segments);
    wait_segments(case_segments, case_segments * SEGMENT_BEATS + 10000, "tables");
    for (int n = 0; n < FRAMES; n++)
      ahb_check(bg_address(n), bg_memory[(case_segments - 1) * FRAMES + n], $sformatf("BG[%0d] after the case", n));
    $display("[%0t] background table after the case read back", $time);

    // An AHB write to BG[k] meets the update of frame k. Each frame is hit at another offset.
    ahb_write_ok(CTRL_ADDR, CTRL_RESET);
    shift = CTRL_RESET[7:4];
    update_enabled = CTRL_RESET[0];
    hits_written = 0;
    hits_updated = 0;
    expect_segment(UNCHECKED);
    feed(0);
    for (int attempt = 0; attempt < 15; attempt++) begin
      int frame;
      int offset;
      int mean;
      int sum;
      int written;
      int updated;
      int prior;
      frame = 8 * attempt + 8;
      offset = 6 * attempt - 40;
      written = 32'h1000 + 37 * frame;
      sum = 0;
      for (int b = 0; b < BEATS_PER_FRAME; b++)
        for (int lane = 0; lane < 4; lane++)
          sum += int'(beat_memory[frame * BEATS_PER_FRAME + b][12 * lane +: 12]);
      mean = sum >> 3;
      updated = update_enabled ? written + ((mean - written) >>> shift) : written;
      wait_source(case_segments * SEGMENT_BEATS + frame * BEATS_PER_FRAME + BEATS_PER_FRAME - 1 + offset,
                  8000, "background update");
      ahb_write_ok(bg_address(frame), 32'(written));
      wait_source(case_segments * SEGMENT_BEATS + frame * BEATS_PER_FRAME + BEATS_PER_FRAME + 40, 8000,
                  "background update");
      wait_core(20);
      ahb_read(bg_address(frame), data, error);
      prior = int'(bg_memory[(case_segments - 1) * FRAMES + frame]);
      prior = prior + ((mean - prior) >>> shift);
      if (error || (data !== 32'(written) && data !== 32'(updated)))
        note_error($sformatf("BG[%0d] written %04h near its update (offset %0d cycles): read %04h, allowed %04h or %04h%s",
                             frame, written, offset, data, written, updated,
                             data == 32'(prior) ? ", the update of the value before the write overwrote it" : ""));
      else if (data == 32'(written))
        hits_written++;
      else
        hits_updated++;
    end
    $display("[%0t] BG write meeting its update: %0d kept the written value, %0d applied the update after it",
             $time, hits_written, hits_updated);
    wait_segments(case_segments + 1, 10000, "tables");
  endtask

  // core reset alone in mid-traffic
  task automatic run_core_reset();
    logic [31:0] data;
    bit error;
    bit first_error;
    int complete_at_reset;
    load_case("fringe_identity");
    watchdog_cycles = 52000;
    start_up(1'b1);

    // two checked segments, then a third that is cut
    expect_segment(0);
    expect_segment(1);
    feed(0);
    feed(1);
    feed(2);
    feed(0);
    wait_segments(1, 8000, "core_reset");

    // make the tables differ from their reset values
    wait_source(2 * SEGMENT_BEATS + 700, 4000, "core_reset");
    plan_segment[1] = UNCHECKED;
    ahb_write_ok(CTRL_ADDR, 32'h0000_0070);
    ahb_write_ok(resamp_address(5), 32'h0000_7f7f);
    ahb_write_ok(resamp_address(127), 32'h0000_ff00);
    ahb_write_ok(bg_address(3), 32'h0000_1234);
    ahb_write_ok(bg_address(126), 32'h0000_4321);

    // reset while the camera offers beat 1000 and AHB reads run
    background_ahb = 1'b1;
    fork
      ahb_background();
    join_none
    wait_source(2 * SEGMENT_BEATS + 990, 4000, "core_reset");
    forever begin
      @(posedge core_clk);
      #(core_period_ns * 0.4);
      if (source_count >= 2 * SEGMENT_BEATS + 1000)
        break;
    end
    core_rst_n = 1'b0;
    abandon_expected();
    complete_at_reset = segments_done;
    $display("[%0t] cycle %0d: core reset asserted at beat %0d of segment %0d, %0d background AHB reads so far",
             $time, cycle, feed_beat, feed_index, background_accesses);
    repeat (4) @(posedge fab_clk);
    background_ahb = 1'b0;
    while (ahb_lock)
      @(posedge fab_clk);
    repeat (3) @(posedge fab_clk);
    ahb_read(CTRL_ADDR, data, error);
    if (!error)
      note_error("AHB read during core reset: no ERROR response");
    ahb_write(resamp_address(7), 32'h0000_0055, error);
    if (!error)
      note_error("AHB write during core reset: no ERROR response");
    repeat (8) @(posedge fab_clk);

    // an AHB write in the first fab_clk cycle after the release
    expect_segment(0);
    core_reset_release();
    ahb_write(resamp_address(10), 32'h0000_8014, first_error);
    $display("[%0t] AHB write in the first cycle after the core reset: %s", $time, first_error ? "ERROR" : "OKAY");
    ahb_check(resamp_address(10), first_error ? 32'h0000_000a : 32'h0000_8014, "RESAMP[10] after the first access");
    ahb_write_ok(resamp_address(10), 32'h0000_000a);

    // tables back at reset values
    ahb_check(CTRL_ADDR, CTRL_RESET, "CTRL after core reset");
    ahb_check(resamp_address(5), 32'h0000_0005, "RESAMP[5] after core reset");
    ahb_check(resamp_address(7), 32'h0000_0007, "RESAMP[7] after a write in reset");
    ahb_check(resamp_address(127), 32'h0000_007f, "RESAMP[127] after core reset");
    ahb_check(bg_address(3), 32'h0, "BG[3] after core reset");
    ahb_check(bg_address(126), 32'h0, "BG[126] after core reset");
    $display("[%0t] cycle %0d: tables read back, camera at beat %0d of segment %0d", $time, cycle, feed_beat, feed_index);
    if (feed_index != 2)
      note_error("the camera reached the next segment before the tables were read back");

    // the segment after cam_first is processed from the reset state
    $display("[%0t] %0d background AHB reads, %0d of them answered ERROR", $time, background_accesses, background_errors);
    wait_segments(complete_at_reset + 1, 12000, "core_reset");

    // a core reset while an AHB write waits for its acknowledge
    @(posedge fab_clk);
    fork
      begin
        logic [31:0] unused;
        bit aborted;
        ahb_transfer(1'b1, resamp_address(30), 3'd2, 32'h0000_1e1e, unused, error, aborted);
      end
      begin
        repeat (2) @(posedge fab_clk);
        #(3.0);
        core_rst_n = 1'b0;
        abandon_expected();
      end
    join
    $display("[%0t] cycle %0d: core reset one cycle into an AHB write: %s", $time, cycle, error ? "ERROR" : "OKAY");
    if (!error)
      note_error("AHB write cut by a core reset: no ERROR response");

    // both resets, the fabric released first, and an access on its first edge
    @(posedge fab_clk);
    #(2.0);
    fab_rst_n = 1'b0;
    repeat (8) @(posedge fab_clk);
    #(1.0);
    fab_rst_n = 1'b1;
    ahb_write(resamp_address(31), 32'h0000_1f1f, error);
    $display("[%0t] AHB write on the first edge after a fabric reset, core still in reset: %s", $time, error ? "ERROR" : "OKAY");
    if (!error)
      note_error("AHB write after a fabric reset with the core in reset: no ERROR response");
    repeat (4) @(posedge fab_clk);

    // release the core in test mode, which bypasses its reset synchronizer
    test_mode = 1'b1;
    core_reset_release();
    begin
      int edges;
      edges = 0;
      while (cam_ready !== 1'b1 && edges < 8) begin
        @(posedge core_clk);
        #(0.5);
        edges++;
      end
      $display("[%0t] test mode: cam_ready high %0d core edges after the release", $time, edges);
      if (edges > 2)
        note_error($sformatf("test mode: cam_ready rose %0d core edges after the core reset, expected at most 2", edges));
    end
    wait_core(4);
    test_mode = 1'b0;
    ahb_check(resamp_address(30), 32'h0000_001e, "RESAMP[30] after a write cut by a core reset");
    ahb_check(resamp_address(31), 32'h0000_001f, "RESAMP[31] after a write during a core reset");
    expect_segment(0);
    feed(0);
    wait_segments(complete_at_reset + 2, 12000, "core_reset after test mode");

    // a core reset in mid-traffic with test mode high
    // test_mode stays high from before the reset until the next segment has
    // left, because the partitions then take core_rst_n without their own
    // retiming register, and lowering it early would hide a missing bypass.
    test_mode = 1'b1;
    begin
      int base;
      int done_before;
      base = source_count;
      expect_segment(1);
      feed(1);
      feed(2);
      feed(0);
      wait_source(base + SEGMENT_BEATS + 1000, 4000, "core_reset in test mode");
      core_reset_assert();
      done_before = segments_done;
      $display("[%0t] cycle %0d: core reset in test mode at beat %0d of segment %0d, %0d segments complete",
               $time, cycle, feed_beat, feed_index, segments_done);
      wait_core(20);
      @(posedge core_clk);
      #(core_period_ns * 0.4);
      core_rst_n = 1'b1;

      // no beat may leave while the camera skips to the next cam_first
      wait_core(1500);
      expect_segment(0);
      wait_segments(done_before + 1, 12000, "core_reset in test mode");
    end
    test_mode = 1'b0;

    if (revision_14)
      check_reads_met_by_core_reset();
  endtask

  // AHB read met by a core reset (revision 1.4)
  // The read is a single word, its address phase in one fab_clk cycle and
  // its data phase from the next. core_rst_n falls 0.4 core period after
  // core edge k + 1 of the data phase, so k counts the whole core cycles
  // before the reset, and is held for 5 fab_clk cycles (10 core cycles).
  // The read must end ERROR, or OKAY with the value from before the reset.
  int reset_read_errors = 0;
  int reset_read_okays = 0;

  task automatic read_met_by_core_reset(logic [11:0] address, logic [31:0] written, logic [31:0] prior,
                                        logic [31:0] reset_value, int k, string what);
    logic [31:0] data;
    bit error;
    bit aborted;
    realtime start;
    realtime offset;
    ahb_write_ok(address, written);
    ahb_check(address, prior, {what, " before the read"});
    @(posedge fab_clk);
    fork
      ahb_transfer(1'b0, address, 3'd2, 32'h0, data, error, aborted);
      begin
        @(ahb_address_taken);
        start = $realtime;
        repeat (k + 1) @(posedge core_clk);
        #(core_period_ns * 0.4);
        core_rst_n = 1'b0;
        abandon_expected();
        offset = $realtime - start;
        repeat (5) @(posedge fab_clk);
        core_reset_release();
      end
    join
    if (aborted)
      note_error($sformatf("AHB read of %s met by a core reset: abandoned", what));
    else if (error)
      reset_read_errors++;
    else if (data !== prior)
      note_error($sformatf("AHB read of %s met by a core reset %0d core cycles into its data phase: OKAY with %08h, expected %08h or ERROR",
                           what, k, data, prior));
    else
      reset_read_okays++;
    $display("[%0t] %s read, core reset %0.1f ns into the data phase (k = %0d): %s %08h", $time, what, offset, k,
             error ? "ERROR" : "OKAY", data);

    // the register holds its reset value once the fabric sees the core again
    repeat (8) @(posedge fab_clk);
    ahb_check(address, reset_value, {what, " after a core reset during its read"});
  endtask

  task automatic check_reads_met_by_core_reset();
    for (int k = 0; k <= 16; k++)
      read_met_by_core_reset(CTRL_ADDR, 32'h0000_0035, 32'h0000_0031, CTRL_RESET, k, "CTRL");
    for (int k = 0; k <= 16; k++)
      read_met_by_core_reset(bg_address(77), 32'h0000_5a3c, 32'h0000_5a3c, 32'h0, k, "BG[77]");
    $display("[%0t] 34 reads met by a core reset: %0d ERROR, %0d OKAY with the value before the reset", $time,
             reset_read_errors, reset_read_okays);
  endtask

  // fabric reset alone in mid-traffic and during table writes
  task automatic fab_reset_during_write(input logic [11:0] address, input logic [31:0] value,
                                        input int delay, output logic [31:0] first_read, output bit first_error);
    logic [31:0] unused;
    bit error;
    bit aborted;
    fork
      ahb_transfer(1'b1, address, 3'd2, value, unused, error, aborted);
      begin
        @(posedge fab_clk);
        repeat (delay) @(posedge fab_clk);
        #(3.0);
        fab_rst_n = 1'b0;
        repeat (8) @(posedge fab_clk);
        #(1.0);
        fab_rst_n = 1'b1;
      end
    join
    ahb_read(address, first_read, first_error);
  endtask

  task automatic run_fab_reset();
    logic [31:0] identity [FRAMES];
    logic [31:0] resamp_now [FRAMES];
    logic [31:0] bg_now [FRAMES];
    logic [31:0] data;
    bit error;
    load_case("fringe_identity");
    watchdog_cycles = 40000;
    start_up(1'b1);
    for (int n = 0; n < FRAMES; n++)
      identity[n] = 32'(n);

    // Traffic runs while the identity entries are rewritten with their own values, so the depth stream stays predictable.
    expect_all_checked(0, 4);
    for (int attempt = 0; attempt < 6; attempt++) begin
      int entry;
      entry = 20 * attempt + 7;
      wait_source(SEGMENT_BEATS / 2 + 600 * attempt, 8000, "fab_reset");
      fab_reset_during_write(resamp_address(entry), 32'(entry), attempt, data, error);
      if (error || data !== 32'(entry))
        note_error($sformatf("first access after fabric reset: RESAMP[%0d] read %08h, error %0d", entry, data, error));
      wait_core(10);
    end
    $display("[%0t] cycle %0d: six fabric resets during RESAMP writes in traffic", $time, cycle);
    check_resamp_table(identity, "after fabric resets in traffic");
    wait_segments(4, 16000, "fab_reset");

    // tables with the camera stopped: each entry keeps its old value or takes the new one
    for (int n = 0; n < FRAMES; n++) begin
      resamp_now[n] = identity[n];
      ahb_read(bg_address(n), bg_now[n], error);
      if (error || bg_now[n] !== bg_memory[3 * FRAMES + n])
        note_error($sformatf("BG[%0d] after four segments: %08h, expected %08h, error %0d", n, bg_now[n],
                             bg_memory[3 * FRAMES + n], error));
    end
    for (int attempt = 0; attempt < 12; attempt++) begin
      int entry;
      logic [31:0] value;
      logic [11:0] address;
      logic [31:0] old_value;
      bit is_bg;
      string name;
      is_bg = attempt % 3 == 2;
      name = is_bg ? "BG" : "RESAMP";
      entry = 10 * attempt + 3;
      value = is_bg ? 32'(16'h2000 + 97 * attempt) : {16'h0, 8'(31 * attempt + 5), 1'b0, 7'(127 - entry)};
      address = is_bg ? bg_address(entry) : resamp_address(entry);
      fab_reset_during_write(address, value, attempt % 8, data, error);
      old_value = is_bg ? bg_now[entry] : resamp_now[entry];
      if (error || (data !== value && data !== old_value))
        note_error($sformatf("first access after fabric reset: %s[%0d] read %08h, error %0d, expected %08h or %08h",
                             name, entry, data, error, old_value, value));
      wait_core(10);
      ahb_read(address, data, error);
      if (error || (data !== value && data !== old_value))
        note_error($sformatf("%s[%0d] after a fabric reset during its write: read %08h, error %0d, expected %08h or %08h",
                             name, entry, data, error, old_value, value));
      else if (is_bg)
        bg_now[entry] = data;
      else
        resamp_now[entry] = data;
      $display("[%0t] %s[%0d] write cut by fabric reset after %0d cycles: %s", $time, name, entry,
               attempt % 8, data === value ? "written" : data === old_value ? "dropped" : "corrupted");
    end
    check_resamp_table(resamp_now, "after fabric resets during writes");
    for (int n = 0; n < FRAMES; n++)
      ahb_check(bg_address(n), bg_now[n], $sformatf("BG[%0d] after fabric resets during writes", n));
  endtask

  // TAP
  task automatic run_tap();
    logic [63:0] captured;
    logic [22:0] status;
    logic [31:0] data;
    bit error;
    load_case("fringe_identity");
    watchdog_cycles = 30000;
    start_up(1'b0);
    tap_release_and_check("TAP after power-on reset");
    tap_instruction(4'b0101);
    tap_check_bypass("unused code 0101");

    // scans that stop in Pause-IR and Pause-DR
    tap_shift_ir_paused(IR_BYPASS, 1'b0);
    tap_check_bypass("BYPASS loaded through Pause-IR");
    tap_shift_ir_paused(4'b0000, 1'b1);
    tap_shift_dr_paused(32, 16, captured);
    if (captured[31:0] !== expected_idcode)
      note_error($sformatf("IDCODE scanned through Pause-DR: %08h, expected %08h", captured[31:0], expected_idcode));
    tap_pass_dr_unshifted();
    tap_check_idcode("IDCODE after a DR pass without Shift-DR");
    $display("[%0t] TAP scans through Pause-IR and Pause-DR checked", $time);
    tap_reset_by_tms();
    tap_check_idcode("IDCODE after Test-Logic-Reset by TMS");

    // TAP reset in mid-traffic
    expect_all_checked(0, 4);
    wait_source(SEGMENT_BEATS + 500, 8000, "tap");
    @(negedge tck);
    #1.0;
    trst_n = 1'b0;
    repeat (3) @(negedge tck);
    $display("[%0t] cycle %0d: trst_n pulsed during segment 1", $time, cycle);
    tap_release_and_check("TAP after trst_n in traffic");
    tap_bist_status(status);
    if (status[1:0] !== 2'b00 || status[22:3] !== '0)
      note_error($sformatf("BIST_STATUS after TAP reset: %06h", status));
    wait_segments(4, 16000, "tap");
    ahb_read(STATUS_ADDR, data, error);
    if (error || data[3:1] !== 3'b000)
      note_error($sformatf("STATUS after the TAP run: %08h, error %0d", data, error));
  endtask

  // idle input after a segment, and input that stops early
  int latency_bound;

  task automatic wait_latency(int index, string what);
    longint start;
    start = source_accept_cycle;
    wait_segments(index + 1, latency_bound + 100, what);
    $display("[%0t] %s: dep_last %0d cycles after the last camera beat (bound %0d)", $time, what,
             last_cycle[index] - start, latency_bound);
    if (last_cycle[index] - start > latency_bound)
      note_error($sformatf("%s: latency %0d exceeds %0d", what, last_cycle[index] - start, latency_bound));
  endtask

  // Hold the last beat of a segment and take it a set number of core cycles
  // before an AHB read of RESAMP[127] is accepted. The read holds the
  // resampling table for one cycle, and no command can issue in the cycle
  // after that. Samples 126 and 127 of pair 0 both wait for the last frame,
  // so a read that lands in the cycle after the command for sample 126 leaves
  // two idle cycles at FFT input position 127 instead of one. The bench cannot
  // see that cycle. An offset of 15 put the read there in the RTL, and
  // because fab_clk drifts against core_clk some segments take 14 and 16.
  task automatic last_beat_then_table_read(int last_count, int offset, string what);
    int lead;
    lead = 1 - offset % 2;
    wait_source(last_count - 1, 4000, what);
    wait_core(8);
    mark_count = last_count;
    mark_cycle = 0;
    @(posedge fab_clk);
    fork
      begin
        repeat (lead) @(posedge core_clk);
        #1.0;
        source_limit = 32'h7fff_ffff;
      end
      begin
        repeat ((offset - 1 + lead) / 2) @(posedge fab_clk);
        ahb_check(resamp_address(127), 32'h0000_007f, {what, ", RESAMP[127] after the last beat"});
      end
    join
    $display("[%0t] %s: last beat taken %0d core cycles before the RESAMP read (%0d asked)", $time, what,
             ahb_accept_cycle - mark_cycle, offset);
  endtask

  task automatic run_idle();
    int beats_before;
    int offsets [6] = '{15, 15, 14, 15, 16, 15};
    load_case("fringe_identity");
    latency_bound = IDLE_LATENCY_BOUND;
    watchdog_cycles = 60000;
    start_up(1'b1);

    expect_all_checked(0, 1);
    source_limit = SEGMENT_BEATS - 1;
    last_beat_then_table_read(SEGMENT_BEATS, offsets[0], "segment 0");
    wait_latency(0, "segment 0 then idle input");

    // five beats of the next segment, then nothing
    source_limit = SEGMENT_BEATS + 5;
    expect_all_checked(1, 1);
    wait_source(SEGMENT_BEATS + 5, 1000, "idle");
    beats_before = depth_beats;
    wait_core(4000);
    if (depth_beats != beats_before || dep_valid !== 1'b0)
      note_error($sformatf("%0d depth beats while the input stopped inside segment 1", depth_beats - beats_before));
    $display("[%0t] no depth beats while the input stopped after 5 beats of segment 1", $time);

    source_limit = 2 * SEGMENT_BEATS - 1;
    last_beat_then_table_read(2 * SEGMENT_BEATS, offsets[1], "segment 1");
    wait_latency(1, "segment 1 after the stop");

    // the other segments, each followed by idle input
    for (int s = 2; s < 6; s++) begin
      expect_all_checked(s, 1);
      source_limit = (s + 1) * SEGMENT_BEATS - 1;
      last_beat_then_table_read((s + 1) * SEGMENT_BEATS, offsets[s], $sformatf("segment %0d", s));
      wait_latency(s, $sformatf("segment %0d", s));
    end
    beats_before = depth_beats;
    wait_core(3000);
    if (depth_beats != beats_before)
      note_error($sformatf("%0d extra depth beats after the last segment", depth_beats - beats_before));
  endtask

  // camera pause after frame 119
  task automatic run_pause();
    longint pause_start;
    int pause_cycles;
    load_case("fringe_identity");
    watchdog_cycles = 30000;
    start_up(1'b1);
    pause_cycles = 3000;
    expect_all_checked(0, 3);
    source_limit = SEGMENT_BEATS + 120 * BEATS_PER_FRAME;
    wait_source(source_limit, 6000, "pause");
    pause_start = cycle;
    $display("[%0t] cycle %0d: camera paused after frame 119 of segment 1, %0d segments complete", $time, cycle, segments_done);
    wait_core(pause_cycles);
    if (segments_done < 1)
      note_error("segment 0 did not leave during the camera pause");
    else
      $display("segment 0 complete %0d cycles into the pause", last_cycle[0] - pause_start);
    if (plan_index != 1 || plan_beat != 0)
      note_error($sformatf("depth beats of the paused segment left during the pause (%0d)", plan_beat));
    source_limit = 32'h7fff_ffff;
    wait_segments(3, 12000, "pause");
    if (revision_14) begin
      check_reads_ended_before_writes();
      check_slow_camera();
    end
  endtask

  // Stack release (revision 1.4)
  // A stack is free for segment m + 2 only once the last read of segment m has
  // passed the bank stage and all 128 of its frames are written. Both cases
  // below let the reads of a segment end before its last frames arrive.
  task automatic start_case_from_reset(string name);
    reset_between_cases();
    load_case(name);
    if (ctrl_memory[0] !== CTRL_RESET)
      ahb_write_ok(CTRL_ADDR, ctrl_memory[0]);
    write_resamp_table();
    ahb_check(resamp_address(FRAMES - 1), resamp_memory[FRAMES - 1], {name, " RESAMP[127]"});
  endtask

  task automatic expect_no_more_beats(int cycles, string what);
    int beats_before;
    beats_before = depth_beats;
    wait_core(cycles);
    if (depth_beats != beats_before)
      note_error($sformatf("%s: %0d depth beats after the last segment", what, depth_beats - beats_before));
  endtask

  // early_frames reads frames 0 to 60 only. The camera stops at beat 1,000
  // of segment 1 until all of segment 1 has left, then sends the rest of it
  // and segment 2, and stops again before beat 0 of segment 3 until segment 2
  // has left and 3,000 more cycles have passed. Segments 3 to 7 follow at full
  // rate, so that stack 1 takes three more segments after the stop.
  task automatic check_reads_ended_before_writes();
    int base;
    int done;
    int beats_before;
    longint stop_cycle;
    start_case_from_reset("early_frames");
    watchdog_cycles = cycle + case_segments * SEGMENT_BEATS + 40000;
    base = source_count;
    done = segments_done;
    expect_all_checked(0, case_segments);
    check_camera_order(base, done, case_segments, "early_frames");

    // stop inside segment 1, after the frames that it reads
    source_limit = base + SEGMENT_BEATS + 1000;
    wait_source(source_limit, 8000, "early_frames");
    stop_cycle = cycle;
    wait_segments(done + 2, 8000, "early_frames, segment 1 with the camera stopped");
    $display("[%0t] cycle %0d: segment 1 left %0d cycles after the camera stopped at its beat 1,000", $time, cycle,
             last_cycle[done + 1] - stop_cycle);
    wait_core(100);
    if (plan_index != done + 2 || plan_beat != 0)
      note_error("early_frames: depth beats of segment 2 left while the camera was stopped");

    // stop before segment 3
    source_limit = base + 3 * SEGMENT_BEATS;
    wait_segments(done + 3, 2 * SEGMENT_BEATS + 8000, "early_frames, segment 2");
    wait_source(source_limit, 1000, "early_frames, segment 2");
    beats_before = depth_beats;
    wait_core(3000);
    $display("[%0t] cycle %0d: camera held before segment 3 for 3000 cycles after segment 2 left, %0d depth beats meanwhile",
             $time, cycle, depth_beats - beats_before);
    if (depth_beats != beats_before) begin
      error_count++;
      $display("[%0t] ERROR early_frames: %0d depth beats left while the camera was held before segment 3", $time,
               depth_beats - beats_before);
    end

    // segments 3 to 7 at full rate
    source_limit = 32'h7fff_ffff;
    wait_segments(done + case_segments, (case_segments - 3) * SEGMENT_BEATS + 8000, "early_frames");
    expect_no_more_beats(3000, "early_frames");
    order_segments = 0;
    $display("[%0t] case early_frames: %0d segments, each left once", $time, case_segments);
  endtask

  // middle_frames reads samples 5 to 100, and the camera sends one beat
  // every eighth cycle.
  task automatic check_slow_camera();
    int base;
    int done;
    start_case_from_reset("middle_frames");
    watchdog_cycles = cycle + 8 * case_segments * SEGMENT_BEATS + 12000;
    base = source_count;
    done = segments_done;
    source_interval = 8;
    expect_all_checked(0, case_segments);
    check_camera_order(base, done, case_segments, "middle_frames");
    for (int s = 0; s < case_segments; s++) begin
      wait_segments(done + s + 1, 8 * SEGMENT_BEATS + 8000, "middle_frames");
      $display("[%0t] cycle %0d: segment %0d left with the camera at beat %0d of segment %0d", $time, cycle, s,
               (source_count - base) % SEGMENT_BEATS, (source_count - base) / SEGMENT_BEATS);
    end
    source_interval = 1;
    expect_no_more_beats(3000, "middle_frames");
    order_segments = 0;
    $display("[%0t] case middle_frames: %0d segments at one camera beat in 8 cycles, each left once", $time,
             case_segments);
  endtask

  // BIST while traffic runs
  int busy_count = 0;

  // Record the camera count before each read that still shows BIST_BUSY, because the read samples it later.
  task automatic wait_bist_busy(bit value, int limit, string what);
    logic [31:0] data;
    bit error;
    longint start;
    int count;
    start = cycle;
    forever begin
      count = source_count;
      ahb_read(STATUS_ADDR, data, error);
      if (!error && data[1] == 1'b1)
        busy_count = count;
      if (!error && data[1] == value)
        break;
      if (cycle - start > limit)
        fail_now($sformatf("%s: STATUS.BIST_BUSY not %0d after %0d cycles (%08h)", what, value, limit, data));
    end
  endtask

  task automatic run_bist();
    logic [22:0] status;
    logic [31:0] data;
    bit error;
    longint start;
    int accepted;
    load_case("fringe_identity");
    watchdog_cycles = 80000;
    start_up(1'b1);
    tap_instruction(IR_BIST_CTRL);

    // a request withdrawn while segment 0 is still coming in must end without a test
    expect_all_checked(0, 3);
    wait_source(400, 4000, "bist");
    begin
      logic [63:0] captured;
      tap_shift_dr(1, 64'h1, captured);
    end
    wait_bist_busy(1'b1, 2000, "withdrawn BIST request");
    begin
      logic [63:0] captured;
      tap_shift_dr(1, 64'h0, captured);
    end
    start = cycle;
    wait_bist_busy(1'b0, 200, "withdrawn BIST request");
    $display("[%0t] cycle %0d: BIST request withdrawn at camera beat %0d, BIST_BUSY low %0d cycles after the scan",
             $time, cycle, source_count, cycle - start);
    if (source_count >= SEGMENT_BEATS)
      note_error("the withdrawn BIST request was not in segment 0");
    ahb_read(STATUS_ADDR, data, error);
    if (error || data[2:1] !== 2'b00)
      note_error($sformatf("STATUS after a withdrawn BIST request: %08h, expected neither BIST_BUSY nor BIST_DONE", data));
    accepted = source_count;
    wait_core(300);
    if (source_count < accepted + 250)
      note_error($sformatf("camera held off after a withdrawn BIST request (%0d beats in 300 cycles)", source_count - accepted));

    // request during frame 47 to 50 of segment 1
    wait_source(SEGMENT_BEATS + 760, 8000, "bist");
    begin
      logic [63:0] captured;
      tap_shift_dr(1, 64'h1, captured);
    end
    $display("[%0t] cycle %0d: BIST requested at beat %0d of segment %0d", $time, cycle, feed_beat, feed_index);
    if (feed_index != 1 || feed_beat < 16 * 45)
      note_error("the BIST request did not land in mid-segment");

    // the segment in progress completes and leaves, then BIST runs with the camera held off
    wait_source(2 * SEGMENT_BEATS, 4000, "bist");
    wait_bist_busy(1'b1, 12000, "bist start");
    accepted = source_count;
    mark_count = accepted + 1;
    mark_cycle = 0;
    $display("[%0t] cycle %0d: BIST busy, %0d segments complete", $time, cycle, segments_done);
    start = cycle;
    wait_bist_busy(1'b0, 60000, "bist end");
    $display("[%0t] cycle %0d: BIST finished after about %0d cycles", $time, cycle, cycle - start);
    if (busy_count != accepted)
      note_error($sformatf("%0d camera beats accepted while BIST_BUSY was set, the first in cycle %0d",
                           busy_count - accepted, mark_cycle));
    if (segments_done != 2)
      note_error("the segment in progress at the BIST request has not left");
    ahb_read(STATUS_ADDR, data, error);
    if (error || data[3:1] !== 3'b010)
      note_error($sformatf("STATUS after BIST: %08h, expected BIST_DONE without BIST_FAIL", data));
    ahb_check(BIST_FAIL_ADDR, 32'h0, "BIST_FAIL after BIST");
    tap_bist_status(status);
    if (status !== 23'b110)
      note_error($sformatf("BIST_STATUS %06h, expected done and pass without fail flags", status));
    wait_segments(3, 8000, "bist");

    // TAP reset in mid-March
    tap_bist_request(1'b0);
    tap_bist_request(1'b1);
    wait_bist_busy(1'b1, 8000, "second BIST start");
    wait_core(1000);
    @(negedge tck);
    #1.0;
    trst_n = 1'b0;
    repeat (3) @(negedge tck);
    #1.0;
    trst_n = 1'b1;
    $display("[%0t] cycle %0d: trst_n pulsed during March", $time, cycle);
    wait_bist_busy(1'b0, 4000, "abort by TAP reset");
    ahb_read(STATUS_ADDR, data, error);
    if (error || data[2] !== 1'b0)
      note_error($sformatf("STATUS after a TAP reset in March: %08h, BIST_DONE must stay low", data));
    expect_all_checked(3, 1);
    wait_segments(4, 8000, "segment after a TAP reset in March");

    // core reset in mid-March
    tap_bist_request(1'b1);
    wait_bist_busy(1'b1, 8000, "third BIST start");
    wait_core(1000);
    core_reset_assert();
    wait_core(20);
    core_reset_release();
    $display("[%0t] cycle %0d: core reset pulsed during March", $time, cycle);
    wait_core(40);
    start = cycle;
    while (cycle - start < 1000) begin
      ahb_read(STATUS_ADDR, data, error);
      if (!error && data[2:1] !== 2'b00)
        note_error($sformatf("STATUS after a core reset in March: %08h, BIST must not restart or complete", data));
    end
    expect_all_checked(0, 1);
    wait_segments(5, 8000, "segment after a core reset in March");
  endtask

  // BIST with faulty macros
  // The macro models hold one read data bit at 0 in each macro that
  // +sram_stuck0 lists, and +bist_expect lists the macros (5p + m) whose fail
  // flags must be set. The bit is stuck at 0, which only the r1 reads of
  // March C- can find, so a test that kept one background of 0 would pass it.
  function automatic logic [19:0] macro_list(string name);
    string text;
    int value;
    bit digits;
    macro_list = '0;
    if (!$value$plusargs({name, "=%s"}, text))
      return macro_list;
    value = 0;
    digits = 1'b0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i < text.len() && text.getc(i) inside {["0":"9"]}) begin
        value = 10 * value + (text.getc(i) - "0");
        digits = 1'b1;
      end else begin
        if (digits && value < 20)
          macro_list[value] = 1'b1;
        value = 0;
        digits = 1'b0;
      end
    end
  endfunction

  // BIST_STATUS captured around a core reset (revision 1.4)
  // A March test has completed with its faults and BIST_STATUS is selected.
  // core_rst_n falls lead + 0.5 core periods before the tck edge that leaves
  // Capture-DR, so 0, 1 or 2 tck edges lie between the two. The capture must
  // show the state before the reset or the state after it, with busy either
  // way. Over AHB, BIST_FAIL reads the flags only while BIST_DONE is set.
  localparam realtime TCK_PERIOD_NS = 50.0;
  int status_cases [3] = '{0, 0, 0};

  task automatic bist_run_to_done(logic [19:0] expected, int run);
    logic [31:0] data;
    bit error;
    string what;
    what = $sformatf("BIST run %0d", run);
    tap_bist_request(1'b0);
    tap_bist_request(1'b1);
    wait_bist_busy(1'b1, 4000, what);
    ahb_read(STATUS_ADDR, data, error);
    if (error || data[3:2] !== 2'b00)
      note_error($sformatf("STATUS %08h during %s, expected BIST_DONE and BIST_FAIL clear", data, what));
    ahb_check(BIST_FAIL_ADDR, 32'h0, {"BIST_FAIL during ", what});
    wait_bist_busy(1'b0, 8000, what);
    ahb_read(STATUS_ADDR, data, error);
    if (error || data[3:1] !== {expected != 0, 2'b10})
      note_error($sformatf("STATUS %08h after %s", data, what));
    ahb_check(BIST_FAIL_ADDR, {12'h0, expected}, {"BIST_FAIL after ", what});
  endtask

  task automatic bist_status_met_by_core_reset(logic [19:0] expected, int run, int lead);
    logic [63:0] captured;
    logic [22:0] prior;
    logic [31:0] data;
    bit error;
    realtime capture_time;
    realtime reset_time;
    int edges;
    string what;
    what = $sformatf("the core reset after BIST run %0d", run);
    bist_run_to_done(expected, run);
    tap_instruction(IR_BIST_STATUS);
    prior = {expected, expected == 0, 2'b10};

    // scan from Run-Test/Idle after two idle edges, so the reset can come first
    edges = 0;
    fork
      begin
        bit out;
        tap_clock(1'b0, 1'b0, out);
        tap_clock(1'b0, 1'b0, out);
        tap_shift_dr(23, 64'h0, captured);
      end
      begin
        @(negedge tck);
        capture_time = $realtime + 4.5 * TCK_PERIOD_NS;
        #(capture_time - $realtime - (lead + 0.5) * core_period_ns);
        core_rst_n = 1'b0;
        abandon_expected();
        reset_time = $realtime;
        while ($realtime < capture_time - 1.0) begin
          @(posedge tck);
          if ($realtime < capture_time - 1.0)
            edges++;
        end
        repeat (5) @(posedge fab_clk);
        core_reset_release();
      end
    join
    if (edges <= 2)
      status_cases[edges]++;
    if (captured[22:1] !== prior[22:1] && captured[22:1] !== 22'h0 || $isunknown(captured[0]))
      note_error($sformatf("BIST_STATUS captured %0d tck edges after a core reset (%0.1f ns before the capture): %06h, expected %06h before the reset or %06h after it, busy either way",
                           edges, capture_time - reset_time, captured[22:0], prior, 23'h0));
    $display("[%0t] BIST_STATUS captured %0d tck edges after a core reset, %0.1f ns before the capture: %06h (%s)", $time,
             edges, capture_time - reset_time, captured[22:0],
             captured[22:1] === prior[22:1] ? "before the reset" : captured[22:1] === 22'h0 ? "after the reset" : "neither");

    // the flags read 0 while BIST_DONE is clear
    repeat (8) @(posedge fab_clk);
    ahb_read(STATUS_ADDR, data, error);
    if (error || data[3:1] !== 3'b000)
      note_error($sformatf("STATUS %08h after %s, expected no BIST_BUSY, BIST_DONE or BIST_FAIL", data, what));
    ahb_check(BIST_FAIL_ADDR, 32'h0, {"BIST_FAIL after ", what});
    tap_bist_status(captured[22:0]);
    if (captured[22:0] !== 23'h0)
      note_error($sformatf("BIST_STATUS %06h after %s, expected 000000", captured[22:0], what));
  endtask

  task automatic check_bist_status_met_by_core_reset(logic [19:0] expected);
    for (int lead = 0; lead <= 20; lead += 2)
      bist_status_met_by_core_reset(expected, lead / 2 + 2, lead);
    bist_run_to_done(expected, 13);
    $display("[%0t] BIST_STATUS captured 0, 1 and 2 tck edges after a core reset in %0d, %0d and %0d runs", $time,
             status_cases[0], status_cases[1], status_cases[2]);
    for (int e = 0; e <= 2; e++)
      if (status_cases[e] == 0)
        note_error($sformatf("no core reset fell %0d tck edges before Capture-DR", e));
  endtask

  task automatic run_bist_fault();
    logic [22:0] status;
    logic [31:0] data;
    logic [19:0] expected;
    bit error;
    watchdog_cycles = revision_14 ? 60000 : 12000;
    expected = macro_list("bist_expect");
    $display("BIST must fail in macros %05h", expected);
    start_up(1'b1);
    tap_bist_request(1'b1);
    wait_bist_busy(1'b1, 4000, "bist_fault");
    wait_bist_busy(1'b0, 8000, "bist_fault");
    ahb_read(STATUS_ADDR, data, error);
    if (error || data[3:1] !== {expected != 0, 2'b10})
      note_error($sformatf("STATUS after BIST: %08h", data));
    ahb_check(BIST_FAIL_ADDR, {12'h0, expected}, "BIST_FAIL");
    tap_bist_status(status);
    if (status !== {expected, expected == 0, 2'b10})
      note_error($sformatf("BIST_STATUS %06h, expected %06h", status, {expected, expected == 0, 2'b10}));
    $display("[%0t] BIST_FAIL %05h", $time, status[22:3]);
    if (revision_14)
      check_bist_status_met_by_core_reset(expected);
  endtask

  // cam_first on a wrong beat, and a start without cam_first
  task automatic run_align();
    logic [31:0] data;
    bit error;
    load_case("fringe_identity");
    watchdog_cycles = 20000;
    start_up(1'b1);
    ahb_read(STATUS_ADDR, data, error);
    $display("[%0t] STATUS after reset: %08h", $time, data);
    if (error || data[4] !== 1'b0)
      note_error($sformatf("STATUS after reset: %08h, ALIGN_ERR set", data));

    // start inside a segment, then two segments with a stray cam_first on beat 700 of the second
    feed(5);
    feed_beat = 100;
    expect_all_checked(0, 2);
    extra_first_index = 2;
    extra_first_beat = 700;
    wait_source(SEGMENT_BEATS - 100 + SEGMENT_BEATS + 600, 8000, "align");
    ahb_read(STATUS_ADDR, data, error);
    if (error || data[4] !== 1'b0)
      note_error($sformatf("STATUS before the stray cam_first: %08h", data));
    wait_source(SEGMENT_BEATS - 100 + SEGMENT_BEATS + 720, 2000, "align");
    ahb_read(STATUS_ADDR, data, error);
    if (error || data[4] !== 1'b1)
      note_error($sformatf("STATUS after a stray cam_first: %08h, ALIGN_ERR expected", data));
    ahb_write_ok(STATUS_ADDR, 32'h0000_0000);
    ahb_read(STATUS_ADDR, data, error);
    if (error || data[4] !== 1'b1)
      note_error($sformatf("STATUS after writing 0: %08h, ALIGN_ERR must stay", data));
    ahb_write_ok(STATUS_ADDR, 32'h0000_0010);
    ahb_read(STATUS_ADDR, data, error);
    if (error || data[4] !== 1'b0)
      note_error($sformatf("STATUS after writing 1 to ALIGN_ERR: %08h", data));
    $display("[%0t] ALIGN_ERR set by a stray cam_first and cleared by writing 1", $time);
    wait_segments(2, 10000, "align");
  endtask

  // AHB write to BG[k] placed on the first beat of frame k
  // The camera is stopped before beat 0 of frame k and released so that the
  // beat is taken a chosen number of core cycles after the address phase of
  // the write. Both cycles are measured, so each attempt knows its own offset.
  int meet_base_count = 0;
  int meet_base_plan = 0;

  task automatic write_at_first_beat(int segment_index, int frame, int offset, logic [31:0] value,
                                     output int measured, output logic [31:0] read_back);
    int first;
    bit error;
    first = meet_base_count + segment_index * SEGMENT_BEATS + frame * BEATS_PER_FRAME;
    source_limit = first;
    wait_source(first, 4000, "BG write on a first beat");
    wait_core(4);
    mark_count = first + 1;
    mark_cycle = 0;
    @(posedge fab_clk);
    fork
      ahb_write_ok(bg_address(frame), value);
      begin
        @(posedge fab_clk);
        #(1.0);
        while (cycle < ahb_accept_cycle + offset - 2)
          @(posedge core_clk);
        source_limit = 32'h7fff_ffff;
      end
    join
    wait_source(first + BEATS_PER_FRAME, 200, "BG write on a first beat");
    wait_core(24);
    measured = int'(mark_cycle - ahb_accept_cycle);
    ahb_read(bg_address(frame), read_back, error);
    if (error)
      note_error($sformatf("BG[%0d] read after a write on the frame's first beat: ERROR response", frame));
  endtask

  function automatic logic [31:0] updated_entry(int segment_index, int frame, logic [31:0] entry);
    int sum;
    int mean;
    sum = 0;
    for (int b = 0; b < BEATS_PER_FRAME; b++)
      for (int lane = 0; lane < 4; lane++)
        sum += int'(beat_memory[(segment_index * FRAMES + frame) * BEATS_PER_FRAME + b][12 * lane +: 12]);
    mean = sum >> 3;
    return 32'(int'(entry) + ((mean - int'(entry)) >>> CTRL_RESET[7:4]));
  endfunction

  task automatic check_bg_first_beat_writes();
    int last_kept;
    int first_updated;
    int lead;
    int hits;
    int done;
    load_case("fringe_identity");
    watchdog_cycles = cycle + case_segments * SEGMENT_BEATS + 20000;
    meet_base_count = source_count;
    meet_base_plan = plan_count;
    done = segments_done;
    expect_segment(UNCHECKED);
    for (int s = 1; s < case_segments; s++)
      expect_segment(s);
    for (int s = 0; s < case_segments; s++)
      feed(s);

    // Find the offset at which a write first reaches the entry on or after the
    // first beat. Segment 0 is unchecked, and each entry gets the model's
    // value back before segment 1.
    last_kept = -1000;
    first_updated = 1000;
    lead = 0;
    for (int attempt = 0; attempt < 8; attempt++) begin
      int frame;
      int measured;
      logic [31:0] written;
      logic [31:0] read_back;
      frame = 64 + 8 * attempt;
      written = 32'h1000 + 37 * frame;
      write_at_first_beat(0, frame, attempt + 2, written, measured, read_back);
      lead = attempt + 2 - measured;
      $display("[%0t] BG[%0d] written, first beat %0d cycles after the address phase: %s", $time, frame, measured,
               read_back === written ? "kept" : read_back === updated_entry(0, frame, written) ? "updated" : "wrong");
      if (read_back === written)
        last_kept = measured > last_kept ? measured : last_kept;
      else if (read_back === updated_entry(0, frame, written))
        first_updated = measured < first_updated ? measured : first_updated;
      else
        note_error($sformatf("BG[%0d] read %08h, allowed %08h or %08h", frame, read_back, written,
                             updated_entry(0, frame, written)));
      ahb_write_ok(bg_address(frame), bg_memory[frame]);
    end
    if (last_kept + 1 != first_updated)
      fail_now($sformatf("no single boundary between kept and updated writes (kept up to %0d, updated from %0d)",
                         last_kept, first_updated));
    $display("[%0t] a write reaches BG[k] in the cycle of frame k's first beat when the beat follows the address phase by %0d cycles",
             $time, last_kept);

    // Write each entry the value that the model gives after its frame's
    // update, in the cycle of the frame's first beat. The frame's pixels must
    // still use the entry as it was, so the segment stays bit-exact. A write
    // that landed early shows as an updated value and leaves the segment unchecked.
    hits = 0;
    for (int s = 1; s < case_segments; s++) begin
      for (int frame = 4; frame <= 100; frame += 16) begin
        int measured;
        logic [31:0] written;
        logic [31:0] read_back;
        written = bg_memory[s * FRAMES + frame];
        write_at_first_beat(s, frame, last_kept + lead, written, measured, read_back);
        if (read_back === written && measured == last_kept) begin
          hits++;
        end else if (read_back !== written) begin
          $display("[%0t] BG[%0d] in segment %0d: first beat %0d cycles after the address phase, read %08h", $time, frame, s,
                   measured, read_back);
          if (read_back !== updated_entry(s, frame, written))
            note_error($sformatf("BG[%0d] read %08h, allowed %08h or %08h", frame, read_back, written,
                                 updated_entry(s, frame, written)));
          if (plan_index < meet_base_plan + s) begin
            plan_segment[meet_base_plan + s] = UNCHECKED;
            $display("segment %0d left unchecked", s);
          end else begin
            note_error($sformatf("segment %0d already leaving when its BG[%0d] write landed early", s, frame));
          end
          ahb_write_ok(bg_address(frame), written);
        end
      end
    end
    $display("[%0t] %0d of %0d BG writes reached the entry in the cycle of the frame's first beat", $time, hits,
             7 * (case_segments - 1));
    if (hits == 0)
      note_error("no BG write reached its entry in the cycle of the frame's first beat");
    wait_segments(done + case_segments, 12000, "BG write on a first beat");
  endtask

  // reset the core between cases
  task automatic reset_between_cases();
    core_reset_assert();
    wait_core(20);
    core_reset_release();
    repeat (8) @(posedge fab_clk);
  endtask

  // write the case's resampling table
  task automatic write_resamp_table();
    for (int n = 0; n < FRAMES; n++)
      ahb_write_ok(resamp_address(n), resamp_memory[n]);
  endtask

  // BG table against bg.hex after a segment
  task automatic check_bg_table(int segment, string what);
    for (int n = 0; n < FRAMES; n++)
      ahb_check(bg_address(n), bg_memory[segment * FRAMES + n], $sformatf("BG[%0d] %s", n, what));
  endtask

  // load the raw case
  task automatic load_raw_case();
    load_case("raw");
    if (!revision_13)
      fail_now("the raw run checks CTRL.RAW, which revision 1.3 adds: give +revision=1.3");
    if (case_ctrl_words != case_segments * FRAMES)
      fail_now($sformatf("case raw: ctrl.hex has %0d values, expected one for each of %0d frames", case_ctrl_words,
                         case_segments * FRAMES));
  endtask

  // RAW mode set and cleared across frames
  // ctrl.hex of the case gives CTRL at the first beat of every frame. The
  // camera is stopped inside the frame before each change, 1, 8 or 15 beats
  // in, and the write and its read-back complete before the frame goes on,
  // so the write lands in mid-frame and must act from the next frame only.
  // Camera beats and segments are counted from the start of the case, so the
  // case can follow others in one run.
  task automatic check_raw_frames();
    int frames;
    int changes;
    int first;
    int done;
    int stops [3] = '{8, 1, 15};
    frames = case_segments * FRAMES;
    first = source_count;
    done = segments_done;

    ahb_check(CTRL_ADDR, CTRL_RESET, "CTRL after reset, RAW clear");
    ahb_write_ok(CTRL_ADDR, ctrl_memory[0]);
    ahb_check(CTRL_ADDR, ctrl_memory[0], "CTRL, RAW written before the first frame");
    expect_all_checked(0, case_segments);

    changes = 0;
    for (int frame = 1; frame <= frames; frame++) begin
      // write the next frame's CTRL in mid-frame
      if (frame < frames && ctrl_memory[frame] !== ctrl_memory[frame - 1]) begin
        int stop;
        stop = stops[changes % 3];
        source_limit = first + (frame - 1) * BEATS_PER_FRAME + stop;
        wait_source(source_limit, 8000, "raw");
        ahb_write_ok(CTRL_ADDR, ctrl_memory[frame]);
        ahb_check(CTRL_ADDR, ctrl_memory[frame], $sformatf("CTRL, RAW %0d written in frame %0d of segment %0d",
                  ctrl_memory[frame][1], (frame - 1) % FRAMES, (frame - 1) / FRAMES));
        $display("[%0t] cycle %0d: CTRL %08h -> %08h (RAW %0d, BG_EN %0d) written %0d beats into frame %0d of segment %0d",
                 $time, cycle, ctrl_memory[frame - 1], ctrl_memory[frame], ctrl_memory[frame][1], ctrl_memory[frame][0],
                 stop, (frame - 1) % FRAMES, (frame - 1) / FRAMES);
        changes++;
        source_limit = 32'h7fff_ffff;
      end

      // read the background table at the end of each segment
      if (frame % FRAMES == 0) begin
        source_limit = first + frame * BEATS_PER_FRAME;
        wait_source(source_limit, 8000, "raw");
        wait_core(40);
        check_bg_table(frame / FRAMES - 1, $sformatf("after segment %0d", frame / FRAMES - 1));
        $display("[%0t] cycle %0d: background table after segment %0d read back", $time, cycle, frame / FRAMES - 1);
        source_limit = 32'h7fff_ffff;
      end
    end
    $display("[%0t] %0d CTRL writes in mid-frame", $time, changes);
    wait_segments(done + case_segments, 12000, "raw");
  endtask

  // the remaining cases, each from a core reset with its tables loaded over AHB
  task automatic run_cases();
    string names [3];
    names[0] = "extremes";
    names[1] = "random_table";
    names[2] = "bg_hold";
    watchdog_cycles = 60000;
    for (int c = 0; c < 3; c++) begin
      int done;
      load_case(names[c]);
      if (c == 0)
        start_up(1'b1);
      else
        reset_between_cases();
      ahb_write_ok(CTRL_ADDR, ctrl_memory[0]);
      write_resamp_table();
      ahb_check(CTRL_ADDR, ctrl_memory[0], {names[c], " CTRL"});
      done = segments_done;
      expect_all_checked(0, case_segments);
      wait_segments(done + case_segments, case_segments * SEGMENT_BEATS + 10000, names[c]);
      for (int n = 0; n < FRAMES; n++)
        ahb_check(bg_address(n), bg_memory[(case_segments - 1) * FRAMES + n], $sformatf("%s BG[%0d]", names[c], n));
      $display("[%0t] case %s: %0d segments and the background table checked", $time, names[c], case_segments);
    end

    // BG writes on the first beat of their frame, from the reset state
    reset_between_cases();
    check_bg_first_beat_writes();

    // run the raw case last, revision 1.3 only
    // CTRL is left at its reset value while the table is written, because the
    // raw checks begin by reading it.
    if (revision_13) begin
      load_raw_case();
      watchdog_cycles = cycle + case_segments * SEGMENT_BEATS + 20000;
      reset_between_cases();
      write_resamp_table();
      check_raw_frames();
      $display("[%0t] case raw: %0d segments and the background table after each checked", $time, case_segments);
    end
  endtask

  // run the raw case alone
  task automatic run_raw();
    load_raw_case();
    watchdog_cycles = case_segments * SEGMENT_BEATS + 20000;
    start_up(1'b1);
    check_raw_frames();
  endtask

  // run selection
  initial begin
    int seed;
    string revision;
    seed = 1;
    revision = "1.2";
    $timeformat(-9, 1, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("revision=%s", revision)) begin
      if (revision == "1.3" || revision == "1.4")
        revision_13 = 1'b1;
      if (revision == "1.4")
        revision_14 = 1'b1;
      else if (revision != "1.2" && revision != "1.3")
        fail_now($sformatf("unknown revision %s, expected 1.2, 1.3 or 1.4", revision));
    end
    expected_idcode = revision_13 ? IDCODE_REVISION_13 : IDCODE_REVISION_12;
    ctrl_bits = revision_13 ? CTRL_BITS_REVISION_13 : CTRL_BITS_REVISION_12;
    corrupt_expected = $test$plusargs("corrupt_expected");
    ahb_trace = $test$plusargs("ahb_trace");
    random_state = random_state ^ (32'(seed) * 32'h9e37_79b9);
    if (random_state == 0)
      random_state = 1;
    $display("[%0t] run %s, seed %0d, core_clk period %0.3f ns, revision %s", $time, test_name, seed, core_period_ns, revision);
    case (test_name)
      "workload":     run_workload();
      "backpressure": run_backpressure();
      "tables":       run_tables();
      "core_reset":   run_core_reset();
      "fab_reset":    run_fab_reset();
      "tap":          run_tap();
      "idle":         run_idle();
      "pause":        run_pause();
      "bist":         run_bist();
      "bist_fault":   run_bist_fault();
      "align":        run_align();
      "cases":        run_cases();
      "raw":          run_raw();
      default:        fail_now($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
