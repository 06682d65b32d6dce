// JTAG test access port

module ctp_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  output logic        bist_request,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [19:0] bist_fail
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  localparam logic [3:0] IR_IDCODE      = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL   = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;

  tap_state_t state;
  tap_state_t state_next;

  // state machine
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  // trst_n acts directly so the TAP answers on the first edge after release
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // synchronize the BIST status
  logic busy_seen;
  logic done_seen;

  ctp_sync2 #(.RESET_VALUE(1'b0)) u_sync_busy (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (bist_busy),
    .q     (busy_seen)
  );

  ctp_sync2 #(.RESET_VALUE(1'b0)) u_sync_done (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (bist_done),
    .q     (done_seen)
  );

  // instruction register
  logic [3:0] instruction;
  logic [3:0] ir_shift;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IR_IDCODE;
      ir_shift    <= 4'b0001;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction <= IR_IDCODE;
        CAPTURE_IR:       ir_shift    <= 4'b0001;
        SHIFT_IR:         ir_shift    <= {tdi, ir_shift[3:1]};
        UPDATE_IR:        instruction <= ir_shift;
        default:          ;
      endcase
    end
  end

  // data registers share one shift register
  logic [31:0] dr_shift;
  logic [22:0] status_capture;
  logic        fail_any;

  // the fail flags are stable while done is seen high
  assign fail_any       = bist_fail != 20'd0;
  assign status_capture = done_seen ? {bist_fail, ~fail_any, 1'b1, busy_seen} : {22'd0, busy_seen};

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift     <= 32'd0;
      bist_request <= 1'b0;
    end else begin
      case (state)
        TEST_LOGIC_RESET: begin
          bist_request <= 1'b0;
        end

        CAPTURE_DR: begin
          case (instruction)
            IR_IDCODE:      dr_shift <= ctp_pkg::IDCODE;
            IR_BIST_CTRL:   dr_shift <= {31'd0, bist_request};
            IR_BIST_STATUS: dr_shift <= {9'd0, status_capture};
            default:        dr_shift <= 32'd0;
          endcase
        end

        SHIFT_DR: begin
          case (instruction)
            IR_IDCODE:      dr_shift <= {tdi, dr_shift[31:1]};
            IR_BIST_STATUS: dr_shift <= {9'd0, tdi, dr_shift[22:1]};
            default:        dr_shift <= {31'd0, tdi};
          endcase
        end

        UPDATE_DR: begin
          if (instruction == IR_BIST_CTRL) begin
            bist_request <= dr_shift[0];
          end
        end

        default: ;
      endcase
    end
  end

  // drive tdo on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
