// Register bridge, core side

module ctp_reg_bridge (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        request,
  output logic        acknowledge,
  output logic [31:0] read_hold,
  output logic        core_alive,
  output logic        busy,

  output logic        access_valid,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  typedef enum logic [1:0] {
    S_WAIT_LOW,
    S_IDLE,
    S_ACCESS,
    S_ACKNOWLEDGE
  } state_t;

  // The request synchronizer resets high, so after a core reset a request is
  // taken only once it has been seen low. The busy flag is high from the
  // request until the acknowledge falls, so the fabric side can tell an
  // access of before its own reset from no access at all.
  logic   request_seen;
  state_t state;

  ctp_sync2 #(.RESET_VALUE(1'b1)) u_sync_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  assign access_valid = state == S_ACCESS;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= S_WAIT_LOW;
      acknowledge <= 1'b0;
      busy        <= 1'b0;
      read_hold   <= 32'd0;
      core_alive  <= 1'b0;
    end else begin
      core_alive <= 1'b1;
      case (state)
        S_WAIT_LOW: begin
          if (~request_seen) begin
            state <= S_IDLE;
          end
        end

        S_IDLE: begin
          if (request_seen) begin
            busy  <= 1'b1;
            state <= S_ACCESS;
          end
        end

        // hold the read data until the next access
        S_ACCESS: begin
          if (access_done) begin
            read_hold   <= access_rdata;
            acknowledge <= 1'b1;
            state       <= S_ACKNOWLEDGE;
          end
        end

        default: begin
          if (~request_seen) begin
            acknowledge <= 1'b0;
            busy        <= 1'b0;
            state       <= S_IDLE;
          end
        end
      endcase
    end
  end

endmodule
