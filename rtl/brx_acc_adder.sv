// ============================================================================
// brx_acc_adder.sv
// 32-bit adder of a MAC lane's accumulator
// ============================================================================

// The flow keeps this module whole through synthesis (synth_keep.tcl), so
// that the mapper times its carry on its own. Mapped flat with the rest of
// the design, the accumulator's parallel-prefix carry was relaxed by area
// recovery into about 30 stages of ripple carry on sg13g2_nand3_1, the only
// size of that gate, and the sign-off report of the fifth routing missed
// setup at the slow corner by 0.090 ns on it (lane 1, term_i to acc_i[30]).
// Mapped alone, the lane's accumulate path read 3.09 ns against 4.30 ns
// flat (the lane synthesized by itself, slow corner, ideal wires).
module brx_acc_adder (
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  assign sum = a + b;

endmodule
