// ============================================================================
// brx_responder.sv
// rx_clk side of the register handshake
// ============================================================================

module brx_responder (
  input  logic        clk,
  input  logic        rst_early_n,
  input  logic        rst_n,
  input  logic        test_enable,

  // handshake with the cfg_clk request holder
  input  logic        req_level,
  input  logic        req_write,
  input  logic [7:0]  req_addr,
  input  logic [31:0] req_wdata,
  output logic        ack_level,
  output logic        rsp_error,
  output logic [31:0] rsp_rdata,

  // register file access
  output logic        access_valid,
  output logic        access_write,
  output logic [7:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic        access_error,
  input  logic [31:0] access_rdata
);

  logic req_sync;
  logic in_reset;
  logic capture;
  logic loaded;
  logic busy;
  logic abandoned;
  logic answer;
  logic request_clk;
  logic response_clk;

  brx_sync u_req_sync (
    .clk (clk),
    .d   (req_level),
    .q   (req_sync)
  );

  // --------------------------------------------------------------------------
  // Access control
  // --------------------------------------------------------------------------

  // None of these flops has a reset. In-reset is decoded from the early flag
  // and the reset itself, so no access starts in a cycle whose closing edge
  // clears the registers, and any access in flight is answered with error.
  // The access runs in the cycle after the capture and is judged there. A
  // request answered with error in its capture cycle is stopped by ack_level.
  assign in_reset     = ~(rst_early_n & rst_n);
  assign capture      = req_sync & ~ack_level & ~busy & ~loaded;
  assign access_valid = req_sync & ~ack_level & loaded & ~in_reset;
  assign answer       = req_sync & ~ack_level & (in_reset | (access_done & ~abandoned));

  // A request level that drops while a coefficient read is pending marks the
  // read abandoned, so its data never answers the request that follows.
  always_ff @(posedge clk) begin
    loaded    <= capture;
    busy      <= ~in_reset & (access_valid | busy) & ~access_done;
    abandoned <= ~in_reset & busy & ~access_done & (abandoned | ~req_sync);
    ack_level <= req_sync & (ack_level | answer);
  end

  // --------------------------------------------------------------------------
  // Request capture
  // --------------------------------------------------------------------------

  // The cfg_clk side loads the fields with the request level and holds them
  // until the acknowledge returns, so they have settled once req_sync is
  // seen. The clock crossing ends at these flops.
  brx_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (test_enable),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    access_write <= req_write;
    access_addr  <= req_addr;
    access_wdata <= req_wdata;
  end

  // --------------------------------------------------------------------------
  // Response hold
  // --------------------------------------------------------------------------

  brx_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (answer),
    .test_enable (test_enable),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    rsp_error <= in_reset | access_error;
    rsp_rdata <= in_reset ? '0 : access_rdata;
  end

endmodule
