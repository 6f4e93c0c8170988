// ============================================================================
// brx_coef_bank.sv
// Per-channel equalizer coefficient bank
// ============================================================================

module brx_coef_bank #(
  parameter int TAPS = 24
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,
  input  logic [TAPS/2-1:0]     write_pair,
  input  logic [31:0]           write_even,
  input  logic [31:0]           write_odd,
  output logic [TAPS-1:0][31:0] coef
);

  localparam int PAIRS = TAPS / 2;

  // Reset state is a burst start with the main tap at 2, which is also the
  // reset value of the main tap position in CTRL.
  localparam logic [31:0] UNITY      = 32'h0000_4000;
  localparam int          RESET_MAIN = 2;

  // One gate per tap pair, because both lanes write a pair in the same
  // cycle. Each gate is also open during reset, since a reset that is
  // already low when simulation starts has no falling edge to act on.
  for (genvar j = 0; j < PAIRS; j++) begin : g_pair
    logic gated_clk;

    brx_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_pair[j] | ~rst_n),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    logic [31:0] even_value;
    logic [31:0] odd_value;

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        even_value <= (2*j   == RESET_MAIN) ? UNITY : '0;
        odd_value  <= (2*j+1 == RESET_MAIN) ? UNITY : '0;
      end else begin
        even_value <= write_even;
        odd_value  <= write_odd;
      end
    end

    assign coef[2*j]   = even_value;
    assign coef[2*j+1] = odd_value;
  end

endmodule
