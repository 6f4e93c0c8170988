// ============================================================================
// brx_reset_sync.sv
// Reset synchronizer with early in-reset flag
// ============================================================================

module brx_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_early_n,
  output logic rst_n
);

  logic sampled_n;
  logic delayed_n;

  // Assertion and release both pass the synchronizer, so every flop behind
  // rst_n sees reset as a timed signal. rst_early_n leads rst_n by one cycle
  // so that logic without reset can stop capturing before the clear.
  brx_sync u_sync (
    .clk (clk),
    .d   (rst_pin_n),
    .q   (sampled_n)
  );

  always_ff @(posedge clk) begin
    delayed_n <= sampled_n;
  end

  // scan: reset straight from the pin
  assign rst_early_n = test_mode ? rst_pin_n : sampled_n;
  assign rst_n       = test_mode ? rst_pin_n : delayed_n;

endmodule
