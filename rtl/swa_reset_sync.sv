// Reset synchronizer

module swa_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_out
);

  logic reset_n_sync;
  logic reset_q;

  swa_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk (clk),
    .d   (reset_n_in),
    .q   (reset_n_sync)
  );

  // Register the reset after the test bypass, so that the raw input reaches
  // one flop and synthesis cannot fold the bypass into the logic it resets
  always_ff @(posedge clk) begin
    reset_q <= test_mode ? !reset_n_in : !reset_n_sync;
  end

  assign reset_out = reset_q;

endmodule
