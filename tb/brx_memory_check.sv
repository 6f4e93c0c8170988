// ============================================================================
// brx_memory_check.sv
// Memory port checker, one in every SRAM model
// ============================================================================

`timescale 1ns/1ps

module brx_memory_check (
  input logic A_CLK,
  input logic A_MEN,
  input logic A_WEN,
  input logic A_REN
);

  // Read and write in one access
  always @(posedge A_CLK) begin
    if (A_MEN === 1'b1 && A_WEN === 1'b1 && A_REN === 1'b1) begin
      $error("memory check %m: A_MEN, A_WEN and A_REN high in one cycle at %0t", $time);
    end
  end

endmodule
