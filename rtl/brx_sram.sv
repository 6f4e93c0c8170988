// ============================================================================
// brx_sram.sv
// 256x32 single-port SRAM wrapper
// ============================================================================

module brx_sram (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  input  logic [31:0] wmask,
  output logic [31:0] rdata
);

  // BIST port unused, A_DLY tied high as the datasheet requires
  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BM        (wmask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

  // Read data is captured two cycles after the read, because the slow-corner
  // clock-to-output exceeds one period. No access may follow a read directly.
  logic read_last;

  always_ff @(posedge clk) begin
    read_last <= enable & ~write;
  end

  always_ff @(posedge clk) begin
    if (read_last) begin
      assert (!enable) else $error("brx_sram: access in the cycle after a read");
    end
  end

endmodule
