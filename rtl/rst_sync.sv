// Reset synchronizer

module rst_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic meta;
  logic synced;

  // Assert asynchronously, release on the second clock edge
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta <= 1'b0;
      synced <= 1'b0;
    end else begin
      meta <= 1'b1;
      synced <= meta;
    end
  end

  // Bypass in test mode so that scan controls the reset from its pin
  assign rst_n_out = test_mode ? rst_n_in : synced;

endmodule
