// AHB-Lite slave

module ctp_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  output logic        request,
  output logic        cross_write,
  output logic [9:0]  cross_addr,
  output logic [15:0] cross_wdata,
  input  logic        acknowledge,
  input  logic        core_busy,
  input  logic [31:0] read_hold,
  input  logic        core_alive
);

  typedef enum logic [2:0] {
    S_IDLE,
    S_LAUNCH,
    S_WAIT,
    S_ERROR_FIRST,
    S_ERROR_LAST
  } state_t;

  // synchronize the core's acknowledge and its reset state
  logic acknowledge_seen;
  logic core_up;

  ctp_sync2 #(.RESET_VALUE(1'b1)) u_sync_acknowledge (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  // A request dropped by a fabric reset may still have started a core
  // access, so a new access waits until the core's busy flag is seen low.
  logic busy_seen;

  ctp_sync2 #(.RESET_VALUE(1'b1)) u_sync_busy (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_busy),
    .q     (busy_seen)
  );

  // The core counts as up after a fabric reset alone, so the first transfer
  // proceeds. If the core is in reset too, the transfer ends in ERROR once
  // the synchronizer shows it.
  ctp_sync2 #(.RESET_VALUE(1'b1)) u_sync_core_alive (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_alive),
    .q     (core_up)
  );

  // address phase
  state_t     state;
  logic       accept;
  logic       size_ok;
  logic       phase_write;
  logic [9:0] phase_addr;

  assign accept  = ahb_hsel & ahb_htrans[1] & ahb_hready & ((state == S_IDLE) | (state == S_ERROR_LAST));
  assign size_ok = (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'd0);

  // The slave runs on the bus reset as it comes, because AHB releases it
  // synchronously to the bus clock and a transfer may start on the first edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= S_IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
      ahb_hrdata    <= 32'd0;
      request       <= 1'b0;
      phase_write   <= 1'b0;
      phase_addr    <= 10'd0;
    end else begin
      case (state)
        S_IDLE, S_ERROR_LAST: begin
          if (accept) begin
            phase_write   <= ahb_hwrite;
            phase_addr    <= ahb_haddr[11:2];
            ahb_hreadyout <= 1'b0;
            if (size_ok & core_up) begin
              ahb_hresp <= 1'b0;
              state     <= S_LAUNCH;
            end else begin
              ahb_hresp <= 1'b1;
              state     <= S_ERROR_FIRST;
            end
          end else begin
            ahb_hreadyout <= 1'b1;
            ahb_hresp     <= 1'b0;
            state         <= S_IDLE;
          end
        end

        // start the handshake once the previous one has ended
        S_LAUNCH: begin
          if (~core_up) begin
            ahb_hresp <= 1'b1;
            state     <= S_ERROR_FIRST;
          end else if (~request & ~busy_seen) begin
            request <= 1'b1;
            state   <= S_WAIT;
          end
        end

        S_WAIT: begin
          if (acknowledge_seen) begin
            request       <= 1'b0;
            ahb_hrdata    <= read_hold;
            ahb_hreadyout <= 1'b1;
            state         <= S_IDLE;
          end else if (~core_up) begin
            request   <= 1'b0;
            ahb_hresp <= 1'b1;
            state     <= S_ERROR_FIRST;
          end
        end

        S_ERROR_FIRST: begin
          ahb_hreadyout <= 1'b1;
          state         <= S_ERROR_LAST;
        end

        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // Crossing registers have no reset and load only with no request
  // outstanding, so a fabric reset never changes an access the core may act on.
  always_ff @(posedge clk) begin
    if ((state == S_LAUNCH) & core_up & ~request & ~busy_seen) begin
      cross_write <= phase_write;
      cross_addr  <= phase_addr;
      cross_wdata <= ahb_hwdata[15:0];
    end
  end

endmodule
