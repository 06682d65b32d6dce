// Nandina-CTP package

package ctp_pkg;

  // segment geometry
  localparam int FRAMES = 128;
  localparam int BEATS_PER_FRAME = 16;
  localparam int PARTS = 4;
  localparam int PAIRS = 8;
  localparam int BINS = 64;

  // cycles between read commands (one sample per cycle per partition)
  localparam int CMD_INTERVAL = 2;

  // frame counts as written this many cycles after its last beat is dealt
  localparam int WRITE_SETTLE = 16;

  // a started pair that waits this long for one command is aborted
  localparam int ABORT_WAIT = 256;

  // output credits of each partition
  localparam int OUT_CREDITS = 8;

  // scan chains
  localparam int PART_SCAN_CHAINS = 22;
  localparam int TOP_SCAN_CHAINS = 24;
  localparam int SCAN_CHAINS = PARTS * PART_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // TAP
  localparam logic [31:0] IDCODE = 32'h1C7B_0001;

endpackage
