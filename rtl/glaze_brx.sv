// ============================================================================
// glaze_brx.sv
// Two-channel ATDMA burst receiver back end, top level
// ============================================================================

module glaze_brx #(
  parameter int TAPS = 24
) (
  // clocks, resets, test
  input  logic        rx_clk,
  input  logic        cfg_clk,
  input  logic        rx_rst_n,
  input  logic        cfg_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // channel 0 samples
  input  logic        smp0_valid,
  output logic        smp0_ready,
  input  logic [11:0] smp0_i,
  input  logic [11:0] smp0_q,
  input  logic        smp0_start,
  input  logic        smp0_end,
  input  logic [3:0]  smp0_profile,

  // channel 1 samples
  input  logic        smp1_valid,
  output logic        smp1_ready,
  input  logic [11:0] smp1_i,
  input  logic [11:0] smp1_q,
  input  logic        smp1_start,
  input  logic        smp1_end,
  input  logic [3:0]  smp1_profile,

  // channel 0 bytes
  output logic        byte0_valid,
  input  logic        byte0_ready,
  output logic [7:0]  byte0_data,
  output logic        byte0_erasure,
  output logic        byte0_cw_start,
  output logic        byte0_cw_end,
  output logic [23:0] byte0_timestamp,

  // channel 1 bytes
  output logic        byte1_valid,
  input  logic        byte1_ready,
  output logic [7:0]  byte1_data,
  output logic        byte1_erasure,
  output logic        byte1_cw_start,
  output logic        byte1_cw_end,
  output logic [23:0] byte1_timestamp,

  // register chain, west side
  input  logic        w_req_valid,
  input  logic        w_req_write,
  input  logic [2:0]  w_req_hop,
  input  logic [7:0]  w_req_addr,
  input  logic [31:0] w_req_wdata,
  input  logic        w_rsp_valid,
  input  logic        w_rsp_error,
  input  logic [31:0] w_rsp_rdata,

  // register chain, east side
  output logic        e_req_valid,
  output logic        e_req_write,
  output logic [2:0]  e_req_hop,
  output logic [7:0]  e_req_addr,
  output logic [31:0] e_req_wdata,
  output logic        e_rsp_valid,
  output logic        e_rsp_error,
  output logic [31:0] e_rsp_rdata,

  // timestamp chain
  input  logic [23:0] w_ts,
  output logic [23:0] e_ts
);

endmodule
