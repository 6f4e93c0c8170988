// ============================================================================
// brx_part_multiplier.sv
// One partial product of a MAC lane's multiply stage
// ============================================================================

// Multiplies a 16-bit signed coefficient by one six-bit half of a sample:
// the high half is signed, the low half unsigned (SIGNED_PART). The product
// is kept to 22 bits, as the lane's combine stage reads it. The flow keeps
// this module whole through synthesis (synth_keep.tcl), as it does
// brx_acc_adder, so that the mapper times each product on its own. Mapped
// flat, lane 1's low_qq product missed setup at the slow corner by 0.208 ns
// in the sign-off report of the sixth routing (mul_coef[19] to low_qq[20]);
// on the placed database that path ran through 1.6 ns of fanout buffers on
// the shared coefficient register (now registered twice, brx_mac_lane) and
// about 20 stages of the product's final carry.
module brx_part_multiplier #(
  parameter bit SIGNED_PART = 1'b1
) (
  input  logic signed [15:0] coef,
  input  logic        [5:0]  part,
  output logic signed [21:0] product
);

  logic signed [6:0] operand;

  if (SIGNED_PART) begin : g_signed
    assign operand = 7'(signed'(part));
  end else begin : g_unsigned
    assign operand = signed'({1'b0, part});
  end

  assign product = coef * operand;

endmodule
