module pyr_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic reset_n,
  input  logic test_reset_n,
  output logic reset_sync_n
);

  logic synchronized_n;

  pyr_sync u_sync (
    .clk (clk),
    .d   (reset_n),
    .q   (synchronized_n)
  );

  // the pin takes over in test mode so that scan controls every reset
  assign reset_sync_n = test_mode ? test_reset_n : synchronized_n;

endmodule
