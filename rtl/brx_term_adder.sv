// ============================================================================
// brx_term_adder.sv
// Four-operand adder of a MAC lane's combine stage
// ============================================================================

// Sums the high and low partial products of two real products into one
// component of the complex tap product: (high_a << 6) + low_a plus or minus
// (high_b << 6) + low_b. The flow keeps this module whole through synthesis
// (synth_keep.tcl), as it does brx_acc_adder, so that the mapper times the
// sum on its own. The tree stage's repair of netlist 3007722 ended on this
// sum (lane 1's term_q[26], -0.151 ns at the slow corner on placement
// estimates). Synthesized alone, the lane read 0.31 to 0.41 ns more slack
// on the combine stage with this module kept, and -0.03 to +0.59 ns more on
// the multiply stage (slow corner, ideal wires), for 0.9% more lane area.
module brx_term_adder #(
  parameter bit SUBTRACT = 1'b0
) (
  input  logic signed [21:0] high_a,
  input  logic signed [21:0] low_a,
  input  logic signed [21:0] high_b,
  input  logic signed [21:0] low_b,
  output logic signed [28:0] sum
);

  if (SUBTRACT) begin : g_subtract
    assign sum = (29'(high_a) <<< 6) + 29'(low_a) - (29'(high_b) <<< 6) - 29'(low_b);
  end else begin : g_add
    assign sum = (29'(high_a) <<< 6) + 29'(low_a) + (29'(high_b) <<< 6) + 29'(low_b);
  end

endmodule
