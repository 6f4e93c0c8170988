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
  input  logic               sign_i,
  input  logic               sign_q,

  // update stage
  input  logic               update_first,
  input  logic               update_main,
  input  logic               update_apply,
  input  logic [3:0]         update_step,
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

  assign grad_i = (sign_i ? -update_i : update_i) + (sign_q ? -update_q : update_q);
  assign grad_q = (sign_q ? -update_i : update_i) + (sign_i ? update_q : -update_q);

  logic        [31:0] read_coef_reg;
  logic        [23:0] read_sample_reg;
  logic signed [13:0] grad_i_reg;
  logic signed [13:0] grad_q_reg;

  always_ff @(posedge clk) begin
    read_coef_reg   <= read_coef;
    read_sample_reg <= read_sample;
    grad_i_reg      <= grad_i;
    grad_q_reg      <= grad_q;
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
  logic signed [13:0] step_i;
  logic signed [13:0] step_q;
  logic signed [16:0] next_i;
  logic signed [16:0] next_q;

  assign coef_i = signed'(read_coef_reg[15:0]);
  assign coef_q = signed'(read_coef_reg[31:16]);

  assign step_i = grad_i_reg >>> update_step;
  assign step_q = grad_q_reg >>> update_step;

  assign next_i = 17'(coef_i) - 17'(step_i);
  assign next_q = 17'(coef_q) - 17'(step_q);

  // burst start loads 1.0 on the main tap and 0 elsewhere
  always_comb begin
    if (update_first) begin
      write_coef = {16'h0000, update_main ? 16'h4000 : 16'h0000};
    end else if (update_apply) begin
      write_coef = {sat16(next_q), sat16(next_i)};
    end else begin
      write_coef = read_coef_reg;
    end
  end

  // multiplier inputs
  logic signed [15:0] mul_coef_i;
  logic signed [15:0] mul_coef_q;
  logic signed [11:0] mul_sample_i;
  logic signed [11:0] mul_sample_q;

  always_ff @(posedge clk) begin
    mul_coef_i   <= signed'(write_coef[15:0]);
    mul_coef_q   <= signed'(write_coef[31:16]);
    mul_sample_i <= signed'(read_sample_reg[11:0]);
    mul_sample_q <= signed'(read_sample_reg[23:12]);
  end

  // --------------------------------------------------------------------------
  // Multiply stage
  // --------------------------------------------------------------------------
  logic signed [27:0] product_ii;
  logic signed [27:0] product_qq;
  logic signed [27:0] product_iq;
  logic signed [27:0] product_qi;

  always_ff @(posedge clk) begin
    product_ii <= mul_coef_i * mul_sample_i;
    product_qq <= mul_coef_q * mul_sample_q;
    product_iq <= mul_coef_i * mul_sample_q;
    product_qi <= mul_coef_q * mul_sample_i;
  end

  // --------------------------------------------------------------------------
  // Accumulate stage
  // --------------------------------------------------------------------------
  logic signed [31:0] base_i;
  logic signed [31:0] base_q;

  assign base_i = accumulate_clear ? 32'sd0 : acc_i;
  assign base_q = accumulate_clear ? 32'sd0 : acc_q;

  always_ff @(posedge clk) begin
    acc_i <= base_i + 32'(product_ii) - 32'(product_qq);
    acc_q <= base_q + 32'(product_iq) + 32'(product_qi);
  end

endmodule
