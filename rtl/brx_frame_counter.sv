// ============================================================================
// brx_frame_counter.sv
// Symbol frame phase and slot start strobes
// ============================================================================

module brx_frame_counter (
  input  logic clk,
  input  logic rst_n,
  output logic slot_start0,
  output logic slot_start1
);

  localparam int FRAME = 28;
  localparam int HALF  = FRAME / 2;

  logic [4:0] phase;

  // The phase leaves reset at the last phase of the frame, so the first
  // strobe after reset already falls on phase 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase       <= 5'(FRAME - 1);
      slot_start0 <= 1'b0;
      slot_start1 <= 1'b0;
    end else begin
      if (phase == 5'(FRAME - 1)) begin
        phase <= '0;
      end else begin
        phase <= phase + 5'd1;
      end
      slot_start0 <= (phase == 5'(FRAME - 1));
      slot_start1 <= (phase == 5'(HALF - 1));
    end
  end

endmodule
