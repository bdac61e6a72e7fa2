// Reset synchronizer

module swa_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_out
);

  logic reset_n_sync;

  swa_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk (clk),
    .d   (reset_n_in),
    .q   (reset_n_sync)
  );

  // Use the raw reset in test mode so scan controls it directly
  assign reset_out = test_mode ? !reset_n_in : !reset_n_sync;

endmodule
