// Port protocol checks

`timescale 1ns/1ps

module ctp_tb_checker (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        cam_valid,
  input  logic        cam_ready,
  input  logic        dep_valid,
  input  logic        dep_ready,
  input  logic [31:0] dep_data,
  input  logic        dep_last,
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        ahb_hsel,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hready,
  input  logic        ahb_hreadyout,
  input  logic        ahb_hresp,
  output int          error_count
);

  int reported [8];

  initial begin
    error_count = 0;
    foreach (reported[i])
      reported[i] = 0;
  end

  // Show the first three of each kind so that one flood hides no other rule.
  task automatic protocol_error(int kind, string text);
    error_count++;
    if (reported[kind] < 3) begin
      reported[kind]++;
      $display("[%0t] ERROR protocol: %s", $time, text);
    end
  endtask

  // core-domain ports in reset
  // The power-on reset starts low at time 0 without an edge, so its first clock edge is not judged.
  bit reset_edge_seen = 1'b0;
  int edges_in_reset = 0;

  always @(negedge core_rst_n)
    reset_edge_seen = 1'b1;

  always @(posedge core_clk) begin
    edges_in_reset = core_rst_n ? 0 : edges_in_reset + 1;
    if (!core_rst_n && (reset_edge_seen || edges_in_reset > 1)) begin
      if (cam_ready !== 1'b0)
        protocol_error(0, "cam_ready is not low during core reset");
      if (dep_valid !== 1'b0)
        protocol_error(0, "dep_valid is not low during core reset");
    end
  end

  // unknown values on the stream controls
  always @(posedge core_clk) begin
    if (core_rst_n) begin
      if ($isunknown(cam_ready))
        protocol_error(1, "cam_ready is unknown");
      if ($isunknown(dep_valid))
        protocol_error(1, "dep_valid is unknown");
      if (dep_valid === 1'b1 && $isunknown({dep_data, dep_last}))
        protocol_error(1, "dep_data or dep_last unknown while dep_valid is high");
    end
  end

  // depth beat held until taken
  logic        held = 1'b0;
  logic [31:0] held_data;
  logic        held_last;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      held <= 1'b0;
    end else begin
      if (held) begin
        if (dep_valid !== 1'b1)
          protocol_error(2, "dep_valid fell before the beat was taken");
        else if (dep_data !== held_data || dep_last !== held_last)
          protocol_error(3, $sformatf("dep_data/dep_last changed while stalled (%08h/%0d to %08h/%0d)",
                                   held_data, held_last, dep_data, dep_last));
      end
      held <= dep_valid === 1'b1 && dep_ready === 1'b0;
      held_data <= dep_data;
      held_last <= dep_last;
    end
  end

  // AHB-Lite response rules
  logic data_phase = 1'b0;
  logic error_first = 1'b0;

  always @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      data_phase <= 1'b0;
      error_first <= 1'b0;
    end else begin
      if ($isunknown({ahb_hreadyout, ahb_hresp}))
        protocol_error(4, "ahb_hreadyout or ahb_hresp unknown");
      if (!data_phase && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
        protocol_error(5, "slave not OKAY and ready outside a data phase");
      if (error_first && !(ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1))
        protocol_error(6, "ERROR response not followed by its second cycle");
      if (!error_first && ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1)
        protocol_error(7, "ERROR response with hreadyout high in its first cycle");
      error_first <= data_phase && ahb_hresp === 1'b1 && ahb_hreadyout === 1'b0;
      if (ahb_hready)
        data_phase <= ahb_hsel && ahb_htrans[1];
    end
  end

endmodule
