// ============================================================================
// brx_delay_line.sv
// Per-channel equalizer sample delay line
// ============================================================================

module brx_delay_line #(
  parameter int TAPS = 24
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,
  input  logic                  shift,
  input  logic                  first,
  input  logic [23:0]           sample,
  output logic [TAPS:0][24:0]   entry
);

  // Each entry is {valid, q, i}. A burst start clears only the valid bits,
  // and readers mask a sample whose valid bit is low, which saves clearing
  // the data flops. The gate is also open during reset, so that the valid
  // bits clear when the reset is already low at the start of simulation.
  logic gated_clk;

  brx_clock_gate u_gate (
    .clk         (clk),
    .enable      (shift | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  logic [TAPS:0]        valid;
  logic [TAPS:0][23:0]  data;

  // valid bits
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[TAPS-1:0] & {TAPS{~first}}, 1'b1};
    end
  end

  // sample data
  always_ff @(posedge gated_clk) begin
    data <= {data[TAPS-1:0], sample};
  end

  for (genvar k = 0; k <= TAPS; k++) begin : g_entry
    assign entry[k] = {valid[k], data[k]};
  end

endmodule
