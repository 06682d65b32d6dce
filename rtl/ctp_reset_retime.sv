// Reset retiming stage

module ctp_reset_retime (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_retimed
);

  logic stage;

  // assert asynchronously, release on the next edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 1'b0;
    end else begin
      stage <= 1'b1;
    end
  end

  // bypass in test mode so scan controls every reset pin
  assign rst_n_retimed = test_mode ? rst_n : stage;

endmodule
