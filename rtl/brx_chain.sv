// ============================================================================
// brx_chain.sv
// Register chain stage and cfg_clk request side
// ============================================================================

module brx_chain (
  input  logic        clk,
  input  logic        rst_early_n,
  input  logic        rst_n,
  input  logic        test_enable,

  // west side
  input  logic        w_req_valid,
  input  logic        w_req_write,
  input  logic [2:0]  w_req_hop,
  input  logic [7:0]  w_req_addr,
  input  logic [31:0] w_req_wdata,
  input  logic        w_rsp_valid,
  input  logic        w_rsp_error,
  input  logic [31:0] w_rsp_rdata,

  // east side
  output logic        e_req_valid,
  output logic        e_req_write,
  output logic [2:0]  e_req_hop,
  output logic [7:0]  e_req_addr,
  output logic [31:0] e_req_wdata,
  output logic        e_rsp_valid,
  output logic        e_rsp_error,
  output logic [31:0] e_rsp_rdata,

  // handshake with the rx_clk responder
  output logic        req_level,
  output logic        req_write,
  output logic [7:0]  req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack_level,
  input  logic        rsp_error,
  input  logic [31:0] rsp_rdata
);

  // --------------------------------------------------------------------------
  // Chain stage
  // --------------------------------------------------------------------------

  // The chain stage has no reset, so a reset of this instance never breaks
  // the row. It clears itself from the valid bits arriving from the west.
  logic        in_valid;
  logic        in_write;
  logic [2:0]  in_hop;
  logic [7:0]  in_addr;
  logic [31:0] in_wdata;

  always_ff @(posedge clk) begin
    in_valid <= w_req_valid;
    in_write <= w_req_write;
    in_hop   <= w_req_hop;
    in_addr  <= w_req_addr;
    in_wdata <= w_req_wdata;
  end

  // forward with hop decremented
  always_ff @(posedge clk) begin
    e_req_valid <= in_valid & (in_hop != 3'd0);
    e_req_write <= in_write;
    e_req_hop   <= in_hop - 3'd1;
    e_req_addr  <= in_addr;
    e_req_wdata <= in_wdata;
  end

  // --------------------------------------------------------------------------
  // Take or reject
  // --------------------------------------------------------------------------

  logic ack_sync;
  logic in_reset_last;
  logic pending;
  logic done_valid;
  logic take;
  logic in_reset;
  logic refuse;
  logic accept;
  logic reject;
  logic waiting;
  logic capture;

  brx_sync u_ack_sync (
    .clk (clk),
    .d   (ack_level),
    .q   (ack_sync)
  );

  always_ff @(posedge clk) begin
    in_reset_last <= in_reset;
  end

  // The early flag leads rst_n by one cycle, so a request is never placed in
  // a holder that the next edge clears. A request is judged one cycle after
  // it reached the pin, so the refusal window is stretched by that cycle to
  // match the pin cycles in reset.
  assign take     = in_valid & (in_hop == 3'd0);
  assign in_reset = ~(rst_early_n & rst_n);
  assign refuse   = in_reset | in_reset_last | pending | req_level | done_valid;
  assign accept   = take & ~refuse;
  assign reject   = take & refuse;
  assign waiting  = accept | pending;
  assign capture  = req_level & ack_sync;

  // --------------------------------------------------------------------------
  // Request holder
  // --------------------------------------------------------------------------

  logic        request_clk;
  logic        response_clk;
  logic        done_error;
  logic [31:0] done_rdata;

  // A taken request waits until the acknowledge of the previous handshake
  // has fallen, so the next request is taken as soon as a response leaves.
  // After a reset of this domain an abandoned handshake may still be
  // returning. Its acknowledge is high only while the responder sees the
  // request level, so it has left ack_sync by the time the reset releases.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending   <= 1'b0;
      req_level <= 1'b0;
    end else begin
      pending   <= waiting & ack_sync;
      req_level <= (waiting | req_level) & ~ack_sync;
    end
  end

  // The gates stay open during reset, as the request and response fields
  // followed their sources there before the test enable became scan_en.
  brx_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (accept | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    req_write <= in_write;
    req_addr  <= in_addr;
    req_wdata <= in_wdata;
  end

  // response data, captured once the acknowledge is seen
  brx_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (capture | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    done_error <= rsp_error;
    done_rdata <= rsp_rdata;
  end

  // --------------------------------------------------------------------------
  // Response merge
  // --------------------------------------------------------------------------

  // A passing response goes first, then a reject, then a completed access.
  // The reject flag has no reset because it must answer while the holder is
  // in reset. A completed access is dropped from the cycle in which the early
  // flag falls, so no answer to an abandoned request leaves once the reset
  // has been seen.
  logic reject_valid;
  logic done_send;

  assign done_send = done_valid & ~in_reset;

  always_ff @(posedge clk) begin
    reject_valid <= reject | (reject_valid & w_rsp_valid);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= ~in_reset & (capture | (done_valid & (w_rsp_valid | reject_valid)));
    end
  end

  always_ff @(posedge clk) begin
    e_rsp_valid <= w_rsp_valid | reject_valid | done_send;
    if (w_rsp_valid) begin
      e_rsp_error <= w_rsp_error;
      e_rsp_rdata <= w_rsp_rdata;
    end else if (reject_valid) begin
      e_rsp_error <= 1'b1;
      e_rsp_rdata <= '0;
    end else begin
      e_rsp_error <= done_error;
      e_rsp_rdata <= done_rdata;
    end
  end

endmodule
