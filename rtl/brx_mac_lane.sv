// ============================================================================
// brx_mac_lane.sv
// Complex MAC lane with sign-error LMS update
// ============================================================================

module brx_mac_lane (
  input  logic               clk,

  // read stage
  input  logic [31:0]        read_coef,
  input  logic [23:0]        read_sample,
  input  logic [23:0]        update_sample,
  input  logic               update_keep,
  input  logic               sign_i,
  input  logic               sign_q,
  input  logic [3:0]         read_step,

  // update stage, and the updated coefficient one cycle later
  input  logic               update_first,
  input  logic               update_main,
  input  logic               update_apply,
  output logic [31:0]        write_coef,

  // accumulate stage
  input  logic               accumulate_clear,
  output logic signed [31:0] acc_i,
  output logic signed [31:0] acc_q
);

  // --------------------------------------------------------------------------
  // Read stage
  // --------------------------------------------------------------------------

  // gradient from the error signs
  logic signed [13:0] update_i;
  logic signed [13:0] update_q;
  logic signed [13:0] grad_i;
  logic signed [13:0] grad_q;

  assign update_i = 14'(signed'(update_sample[11:0]));
  assign update_q = 14'(signed'(update_sample[23:12]));

  // Each conditional negation is an inversion plus a carry-in, so the
  // gradient takes one carry chain instead of three.
  assign grad_i = (update_i ^ {14{sign_i}}) + (update_q ^ {14{sign_q}}) + 14'(sign_i) + 14'(sign_q);
  assign grad_q = (update_i ^ {14{sign_q}}) + (update_q ^ {14{~sign_i}}) + 14'(sign_q) + {13'd0, ~sign_i};

  // The step size scales the gradient here, ahead of the register, so that
  // the update stage holds only the subtraction and the saturation. The
  // registered value equals the former grad_reg >>> step_reg of the update
  // stage, so the update is unchanged to the bit and the cycle; the update
  // stage had missed setup at the slow corner on the shift (sign-off report
  // of the fourth routing, slack of setup in the functional mode).
  logic signed [13:0] step_i;
  logic signed [13:0] step_q;

  assign step_i = grad_i >>> read_step;
  assign step_q = grad_q >>> read_step;

  logic        [31:0] read_coef_reg;
  logic        [23:0] read_sample_reg;
  logic signed [13:0] step_i_reg;
  logic signed [13:0] step_q_reg;

  // A masked update sample (update_keep low) is zero, whose gradient is
  // zero for either sign: each conditional negation of zero, (0 ^ s) + s,
  // is zero. The mask therefore clears the shifted gradient at the register
  // instead of the sample ahead of the adder, which keeps the mask's select
  // off the adder and the shift (placement of netlist c1ffb58 read -2.59 ns
  // at the slow corner from iss_first through the mask to step_q_reg).
  always_ff @(posedge clk) begin
    read_coef_reg   <= read_coef;
    read_sample_reg <= read_sample;
    step_i_reg      <= update_keep ? step_i : '0;
    step_q_reg      <= update_keep ? step_q : '0;
  end

  // --------------------------------------------------------------------------
  // Update stage
  // --------------------------------------------------------------------------

  function automatic logic [15:0] sat16(input logic signed [16:0] value);
    if (value[16] != value[15]) begin
      return value[16] ? 16'h8000 : 16'h7fff;
    end
    return value[15:0];
  endfunction

  logic signed [15:0] coef_i;
  logic signed [15:0] coef_q;
  logic signed [16:0] next_i;
  logic signed [16:0] next_q;

  assign coef_i = signed'(read_coef_reg[15:0]);
  assign coef_q = signed'(read_coef_reg[31:16]);

  assign next_i = 17'(coef_i) - 17'(step_i_reg);
  assign next_q = 17'(coef_q) - 17'(step_q_reg);

  // burst start loads 1.0 on the main tap and 0 elsewhere
  logic [31:0] next_coef;

  always_comb begin
    if (update_first) begin
      next_coef = {16'h0000, update_main ? 16'h4000 : 16'h0000};
    end else if (update_apply) begin
      next_coef = {sat16(next_q), sat16(next_i)};
    end else begin
      next_coef = read_coef_reg;
    end
  end

  // Multiplier inputs. Each coefficient half is registered twice, once for
  // the two products of each combine sum (mul_coef_ii and mul_coef_qq for
  // term_i, mul_coef_iq and mul_coef_qi for term_q), so that a register bit
  // drives two multipliers instead of a fanout tree over four: on the
  // placed database of the sixth routing, lane 1's one mul_coef[18] reached
  // its products through 1.6 ns of fanout buffers. Each sample half is
  // registered once. The updated coefficient is registered once more for
  // the write to the bank (write_copy), so that the long nets to the bank
  // do not load the multipliers' inputs (the multiply stage read -0.63 ns
  // after the tree of the fifth routing). Synthesis keeps the copies apart
  // (flow/scripts/synth_keep.tcl).
  logic [31:0] write_copy;

  always_ff @(posedge clk) begin
    write_copy <= next_coef;
  end

  assign write_coef = write_copy;

  // --------------------------------------------------------------------------
  // Multiply stage
  // --------------------------------------------------------------------------

  // A full 16x12 product does not fit one stage, so each sample is split
  // into a signed high and an unsigned low six bits and the halves are
  // multiplied here (brx_part_multiplier) and combined in the next stage.
  logic signed [15:0] mul_coef_ii;
  logic signed [15:0] mul_coef_qq;
  logic signed [15:0] mul_coef_iq;
  logic signed [15:0] mul_coef_qi;
  logic        [5:0]  mul_part_high_i;
  logic        [5:0]  mul_part_high_q;
  logic        [5:0]  mul_part_low_i;
  logic        [5:0]  mul_part_low_q;

  // coefficient: [15:0] in phase, [31:16] quadrature
  // sample: [11:0] in phase, [23:12] quadrature; high half [11:6], low [5:0]
  always_ff @(posedge clk) begin
    mul_coef_ii     <= next_coef[15:0];
    mul_coef_qq     <= next_coef[31:16];
    mul_coef_iq     <= next_coef[15:0];
    mul_coef_qi     <= next_coef[31:16];
    mul_part_high_i <= read_sample_reg[11:6];
    mul_part_high_q <= read_sample_reg[23:18];
    mul_part_low_i  <= read_sample_reg[5:0];
    mul_part_low_q  <= read_sample_reg[17:12];
  end

  logic signed [21:0] product_high_ii;
  logic signed [21:0] product_high_qq;
  logic signed [21:0] product_high_iq;
  logic signed [21:0] product_high_qi;
  logic signed [21:0] product_low_ii;
  logic signed [21:0] product_low_qq;
  logic signed [21:0] product_low_iq;
  logic signed [21:0] product_low_qi;

  brx_part_multiplier #(.SIGNED_PART(1'b1)) u_mul_high_ii (
    .coef (mul_coef_ii), .part (mul_part_high_i), .product (product_high_ii));
  brx_part_multiplier #(.SIGNED_PART(1'b1)) u_mul_high_qq (
    .coef (mul_coef_qq), .part (mul_part_high_q), .product (product_high_qq));
  brx_part_multiplier #(.SIGNED_PART(1'b1)) u_mul_high_iq (
    .coef (mul_coef_iq), .part (mul_part_high_q), .product (product_high_iq));
  brx_part_multiplier #(.SIGNED_PART(1'b1)) u_mul_high_qi (
    .coef (mul_coef_qi), .part (mul_part_high_i), .product (product_high_qi));
  brx_part_multiplier #(.SIGNED_PART(1'b0)) u_mul_low_ii (
    .coef (mul_coef_ii), .part (mul_part_low_i), .product (product_low_ii));
  brx_part_multiplier #(.SIGNED_PART(1'b0)) u_mul_low_qq (
    .coef (mul_coef_qq), .part (mul_part_low_q), .product (product_low_qq));
  brx_part_multiplier #(.SIGNED_PART(1'b0)) u_mul_low_iq (
    .coef (mul_coef_iq), .part (mul_part_low_q), .product (product_low_iq));
  brx_part_multiplier #(.SIGNED_PART(1'b0)) u_mul_low_qi (
    .coef (mul_coef_qi), .part (mul_part_low_i), .product (product_low_qi));

  logic signed [21:0] high_ii;
  logic signed [21:0] high_qq;
  logic signed [21:0] high_iq;
  logic signed [21:0] high_qi;
  logic signed [21:0] low_ii;
  logic signed [21:0] low_qq;
  logic signed [21:0] low_iq;
  logic signed [21:0] low_qi;

  always_ff @(posedge clk) begin
    high_ii <= product_high_ii;
    high_qq <= product_high_qq;
    high_iq <= product_high_iq;
    high_qi <= product_high_qi;
    low_ii  <= product_low_ii;
    low_qq  <= product_low_qq;
    low_iq  <= product_low_iq;
    low_qi  <= product_low_qi;
  end

  // --------------------------------------------------------------------------
  // Combine stage
  // --------------------------------------------------------------------------

  // complex tap product, at most 2^27 in magnitude
  logic signed [28:0] term_i;
  logic signed [28:0] term_q;

  // Each sum comes from an adder that synthesis maps on its own (reason in
  // brx_term_adder).
  logic signed [28:0] combined_i;
  logic signed [28:0] combined_q;

  brx_term_adder #(.SUBTRACT(1'b1)) u_term_i (
    .high_a (high_ii),
    .low_a  (low_ii),
    .high_b (high_qq),
    .low_b  (low_qq),
    .sum    (combined_i)
  );

  brx_term_adder #(.SUBTRACT(1'b0)) u_term_q (
    .high_a (high_iq),
    .low_a  (low_iq),
    .high_b (high_qi),
    .low_b  (low_qi),
    .sum    (combined_q)
  );

  always_ff @(posedge clk) begin
    term_i <= combined_i;
    term_q <= combined_q;
  end

  // --------------------------------------------------------------------------
  // Accumulate stage
  // --------------------------------------------------------------------------
  // The sum is formed from the registers alone and the clear picks the term
  // or the sum after the adder, so that the clear's fanout does not gate the
  // adder's input (that path read -0.89 ns at global route of the fifth
  // routing). The accumulator is unchanged to the bit and the cycle.
  // Each sum comes from an adder that synthesis maps on its own (reason in
  // brx_acc_adder).
  logic signed [31:0] sum_i;
  logic signed [31:0] sum_q;

  brx_acc_adder u_sum_i (
    .a   (acc_i),
    .b   (32'(term_i)),
    .sum (sum_i)
  );

  brx_acc_adder u_sum_q (
    .a   (acc_q),
    .b   (32'(term_q)),
    .sum (sum_q)
  );

  always_ff @(posedge clk) begin
    acc_i <= accumulate_clear ? 32'(term_i) : sum_i;
    acc_q <= accumulate_clear ? 32'(term_q) : sum_q;
  end

endmodule
