// Reset synchronizer

module ctp_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic sync_meta;
  logic sync_out;

  // assert asynchronously, release on the second edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_meta <= 1'b0;
      sync_out  <= 1'b0;
    end else begin
      sync_meta <= 1'b1;
      sync_out  <= sync_meta;
    end
  end

  // bypass in test mode so scan controls every reset pin
  assign rst_n_sync = test_mode ? rst_n : sync_out;

endmodule
