// ============================================================================
// brx_slicer.sv
// QPSK to 64-QAM decision, error and envelope
// ============================================================================

module brx_slicer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // equalizer output
  input  logic        in_valid,
  input  logic [11:0] in_i,
  input  logic [11:0] in_q,
  input  logic        in_discard,
  input  logic        in_flush,
  input  logic        in_last,
  input  logic [2:0]  modulation,

  // decision, held until the next output of the channel
  output logic        out_valid,
  output logic [5:0]  out_bits,
  output logic [10:0] out_error_i,
  output logic [10:0] out_error_q,
  output logic [12:0] out_envelope,
  output logic        out_discard,
  output logic        out_flush,
  output logic        out_last
);

  // --------------------------------------------------------------------------
  // Axis decision
  // --------------------------------------------------------------------------

  // The index is the top bits of y with the sign inverted, and the error is
  // y less the level centred in that bin, which is the remaining low bits
  // with their top bit inverted.
  function automatic logic [2:0] axis_index(input logic [2:0] top, input logic [1:0] bits);
    case (bits)
      2'd1:    return {2'b00, ~top[2]};
      2'd2:    return {1'b0, ~top[2], top[1]};
      default: return {~top[2], top[1:0]};
    endcase
  endfunction

  function automatic logic [10:0] axis_error(input logic [10:0] low, input logic [1:0] bits);
    case (bits)
      2'd1:    return {~low[10], low[9:0]};
      2'd2:    return {{2{~low[9]}}, low[8:0]};
      default: return {{3{~low[8]}}, low[7:0]};
    endcase
  endfunction

  function automatic logic [2:0] gray(input logic [2:0] index);
    return index ^ (index >> 1);
  endfunction

  // bits per axis
  logic [1:0] bits_i;
  logic [1:0] bits_q;

  always_comb begin
    case (modulation)
      3'd0:    {bits_i, bits_q} = {2'd1, 2'd1};
      3'd1:    {bits_i, bits_q} = {2'd2, 2'd1};
      3'd2:    {bits_i, bits_q} = {2'd2, 2'd2};
      3'd3:    {bits_i, bits_q} = {2'd3, 2'd2};
      default: {bits_i, bits_q} = {2'd3, 2'd3};
    endcase
  end

  logic [2:0] code_i;
  logic [2:0] code_q;
  logic [5:0] bits;

  assign code_i = gray(axis_index(in_i[11:9], bits_i));
  assign code_q = gray(axis_index(in_q[11:9], bits_q));

  // left-aligned, I first
  always_comb begin
    case (modulation)
      3'd0:    bits = {code_i[0],   code_q[0],   4'b0000};
      3'd1:    bits = {code_i[1:0], code_q[0],   3'b000};
      3'd2:    bits = {code_i[1:0], code_q[1:0], 2'b00};
      3'd3:    bits = {code_i[2:0], code_q[1:0], 1'b0};
      default: bits = {code_i[2:0], code_q[2:0]};
    endcase
  end

  // --------------------------------------------------------------------------
  // Envelope
  // --------------------------------------------------------------------------
  logic [11:0] magnitude_i;
  logic [11:0] magnitude_q;

  assign magnitude_i = in_i[11] ? 12'(-in_i) : in_i;
  assign magnitude_q = in_q[11] ? 12'(-in_q) : in_q;

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // The detector reads these up to three cycles after the strobe, so they
  // load only with a valid output of this channel.
  logic gated_clk;

  brx_clock_gate u_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    out_bits     <= bits;
    out_error_i  <= axis_error(in_i[10:0], bits_i);
    out_error_q  <= axis_error(in_q[10:0], bits_q);
    out_envelope <= {1'b0, magnitude_i} + {1'b0, magnitude_q};
    out_discard  <= in_discard;
    out_flush    <= in_flush;
    out_last     <= in_last;
  end

endmodule
