// March C- BIST controller

module ctp_bist (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        request,
  input  logic        quiet,
  input  logic [19:0] part_fail,

  output logic        bist_block,
  output logic        bist_en,
  output logic        bist_we,
  output logic        bist_re,
  output logic [7:0]  bist_addr,
  output logic        bist_data,
  output logic        bist_clear,
  output logic        part_clear,
  output logic        datapath_clear,

  output logic        busy,
  output logic        done,
  output logic [19:0] fail
);

  typedef enum logic [2:0] {
    S_IDLE,
    S_DRAIN,
    S_ENTER,
    S_RUN,
    S_SETTLE,
    S_LEAVE,
    S_CLEAR
  } state_t;

  localparam logic [5:0] QUIET_CYCLES  = 6'd16;
  localparam logic [5:0] ENABLE_GUARD  = 6'd4;
  localparam logic [5:0] RESULT_CYCLES = 6'd32;
  localparam logic [5:0] CLEAR_CYCLES  = 6'd8;

  // Synchronize the request. Its previous value resets high, so a request
  // still high after a core reset does not start a new run.
  logic request_seen;
  logic request_previous;
  logic request_rise;
  logic request_fall;

  ctp_sync2 #(.RESET_VALUE(1'b1)) u_sync_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  assign request_rise = request_seen & ~request_previous;
  assign request_fall = ~request_seen & request_previous;

  // March element, address and operation
  logic [2:0] element;
  logic [7:0] address;
  logic       second;
  logic       two_ops;
  logic       descending;
  logic       op_write;
  logic       op_value;
  logic       last_op;

  assign two_ops    = (element != 3'd0) & (element != 3'd5);
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign op_write   = (element == 3'd0) | second;

  // w1 in elements 1 and 3, r1 in elements 2 and 4, 0 otherwise
  assign op_value = op_write ? ((element == 3'd1) | (element == 3'd3))
                             : ((element == 3'd2) | (element == 3'd4));
  assign last_op  = (element == 3'd5) & (address == 8'd255);

  state_t     state;
  logic [5:0] wait_count;
  logic       aborted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_previous <= 1'b1;
      state            <= S_IDLE;
      wait_count       <= 6'd0;
      aborted          <= 1'b0;
      element          <= 3'd0;
      address          <= 8'd0;
      second           <= 1'b0;
      bist_block       <= 1'b0;
      bist_en          <= 1'b0;
      bist_we          <= 1'b0;
      bist_re          <= 1'b0;
      bist_addr        <= 8'd0;
      bist_data        <= 1'b0;
      bist_clear       <= 1'b0;
      part_clear       <= 1'b0;
      datapath_clear   <= 1'b0;
      busy             <= 1'b0;
      done             <= 1'b0;
      fail             <= 20'd0;
    end else begin
      request_previous <= request_seen;
      bist_we          <= 1'b0;
      bist_re          <= 1'b0;
      bist_clear       <= 1'b0;
      part_clear       <= 1'b0;
      datapath_clear   <= 1'b0;

      if (request_fall & (state != S_IDLE)) begin
        aborted <= 1'b1;
      end

      case (state)
        S_IDLE: begin
          if (request_rise) begin
            state      <= S_DRAIN;
            bist_block <= 1'b1;
            busy       <= 1'b1;
            done       <= 1'b0;
            aborted    <= 1'b0;
            wait_count <= 6'd0;
          end
        end

        // finish the segment in progress and wait for the datapath to empty
        S_DRAIN: begin
          if (request_fall) begin
            state      <= S_IDLE;
            bist_block <= 1'b0;
            busy       <= 1'b0;
          end else if (~quiet) begin
            wait_count <= 6'd0;
          end else if (wait_count == QUIET_CYCLES - 6'd1) begin
            state      <= S_ENTER;
            bist_en    <= 1'b1;
            bist_clear <= 1'b1;
            wait_count <= 6'd0;
          end else begin
            wait_count <= wait_count + 6'd1;
          end
        end

        // idle cycles after the enable rises
        S_ENTER: begin
          if (request_fall) begin
            state      <= S_SETTLE;
            wait_count <= 6'd0;
          end else if (wait_count == ENABLE_GUARD - 6'd1) begin
            state      <= S_RUN;
            element    <= 3'd0;
            address    <= 8'd0;
            second     <= 1'b0;
            wait_count <= 6'd0;
          end else begin
            wait_count <= wait_count + 6'd1;
          end
        end

        // one operation per cycle
        S_RUN: begin
          if (request_fall) begin
            state      <= S_SETTLE;
            wait_count <= 6'd0;
          end else begin
            bist_we   <= op_write;
            bist_re   <= ~op_write;
            bist_addr <= descending ? ~address : address;
            bist_data <= op_value;
            if (two_ops & ~second) begin
              second <= 1'b1;
            end else begin
              second  <= 1'b0;
              address <= address + 8'd1;
              if (address == 8'd255) begin
                element <= element + 3'd1;
              end
            end
            if (last_op) begin
              state      <= S_SETTLE;
              wait_count <= 6'd0;
            end
          end
        end

        // let the last compares return, then drop the enable
        S_SETTLE: begin
          if (wait_count == RESULT_CYCLES - 6'd1) begin
            if (~aborted & ~request_fall) begin
              done <= 1'b1;
              fail <= part_fail;
            end
            state      <= S_LEAVE;
            bist_en    <= 1'b0;
            wait_count <= 6'd0;
          end else begin
            wait_count <= wait_count + 6'd1;
          end
        end

        // idle cycles after the enable falls, then clear the partitions
        S_LEAVE: begin
          if (wait_count == ENABLE_GUARD - 6'd1) begin
            state      <= S_CLEAR;
            part_clear <= 1'b1;
            wait_count <= 6'd0;
          end else begin
            wait_count <= wait_count + 6'd1;
          end
        end

        // clear the top's datapath state and release the camera
        default: begin
          if (wait_count == CLEAR_CYCLES - 6'd1) begin
            state          <= S_IDLE;
            datapath_clear <= 1'b1;
            bist_block     <= 1'b0;
            busy           <= 1'b0;
            wait_count     <= 6'd0;
          end else begin
            wait_count <= wait_count + 6'd1;
          end
        end
      endcase
    end
  end

endmodule
