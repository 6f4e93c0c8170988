// ============================================================================
// glaze_brx.sv
// Two-channel ATDMA burst receiver back end, top level
// ============================================================================

module glaze_brx #(
  parameter int TAPS = 16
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

  // --------------------------------------------------------------------------
  // Resets and test
  // --------------------------------------------------------------------------

  logic rx_rst_early_n;
  logic rx_rst_sync_n;
  logic cfg_rst_early_n;
  logic cfg_rst_sync_n;
  logic test_enable;

  brx_reset_sync u_rx_reset (
    .clk         (rx_clk),
    .rst_pin_n   (rx_rst_n),
    .test_mode   (test_mode),
    .rst_early_n (rx_rst_early_n),
    .rst_n       (rx_rst_sync_n)
  );

  brx_reset_sync u_cfg_reset (
    .clk         (cfg_clk),
    .rst_pin_n   (cfg_rst_n),
    .test_mode   (test_mode),
    .rst_early_n (cfg_rst_early_n),
    .rst_n       (cfg_rst_sync_n)
  );

  // Clock gates pass every edge in shift alone. Capture runs on the
  // functional enables, so that scan can observe faults on them.
  assign test_enable = scan_en;

  // Scan chains are stitched by the flow, which rewires scan_out.
  assign scan_out = 8'h00;

  // --------------------------------------------------------------------------
  // Timestamp chain
  // --------------------------------------------------------------------------

  always_ff @(posedge rx_clk) begin
    e_ts <= w_ts;
  end

  // --------------------------------------------------------------------------
  // Register port
  // --------------------------------------------------------------------------

  logic        req_level;
  logic        req_write;
  logic [7:0]  req_addr;
  logic [31:0] req_wdata;
  logic        ack_level;
  logic        rsp_error;
  logic [31:0] rsp_rdata;

  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic        access_error;
  logic [31:0] access_rdata;

  logic        coef_rd_valid;
  logic        coef_rd_channel;
  logic [4:0]  coef_rd_tap;
  logic        coef_rd_done;
  logic [31:0] coef_rd_data;

  brx_chain u_chain (
    .clk         (cfg_clk),
    .rst_early_n (cfg_rst_early_n),
    .rst_n       (cfg_rst_sync_n),
    .test_enable (test_enable),
    .w_req_valid (w_req_valid),
    .w_req_write (w_req_write),
    .w_req_hop   (w_req_hop),
    .w_req_addr  (w_req_addr),
    .w_req_wdata (w_req_wdata),
    .w_rsp_valid (w_rsp_valid),
    .w_rsp_error (w_rsp_error),
    .w_rsp_rdata (w_rsp_rdata),
    .e_req_valid (e_req_valid),
    .e_req_write (e_req_write),
    .e_req_hop   (e_req_hop),
    .e_req_addr  (e_req_addr),
    .e_req_wdata (e_req_wdata),
    .e_rsp_valid (e_rsp_valid),
    .e_rsp_error (e_rsp_error),
    .e_rsp_rdata (e_rsp_rdata),
    .req_level   (req_level),
    .req_write   (req_write),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .ack_level   (ack_level),
    .rsp_error   (rsp_error),
    .rsp_rdata   (rsp_rdata)
  );

  brx_responder u_responder (
    .clk          (rx_clk),
    .rst_early_n  (rx_rst_early_n),
    .rst_n        (rx_rst_sync_n),
    .test_enable  (test_enable),
    .req_level    (req_level),
    .req_write    (req_write),
    .req_addr     (req_addr),
    .req_wdata    (req_wdata),
    .ack_level    (ack_level),
    .rsp_error    (rsp_error),
    .rsp_rdata    (rsp_rdata),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_error (access_error),
    .access_rdata (access_rdata)
  );

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  logic        overflow0;
  logic        overflow1;

  logic [2:0]  cfg0_main_tap;
  logic [3:0]  cfg0_step;
  logic [3:0]  cfg0_shift_p;
  logic [3:0]  cfg0_shift_v;
  logic        cfg0_enable_p;
  logic        cfg0_enable_v;
  logic [7:0]  cfg0_lead;
  logic [7:0]  cfg0_trail;
  logic [7:0]  cfg0_thr_p;
  logic [7:0]  cfg0_thr_v;
  logic [15:0] cfg0_init_p;
  logic [15:0] cfg0_init_v;

  logic [2:0]  cfg1_main_tap;
  logic [3:0]  cfg1_step;
  logic [3:0]  cfg1_shift_p;
  logic [3:0]  cfg1_shift_v;
  logic        cfg1_enable_p;
  logic        cfg1_enable_v;
  logic [7:0]  cfg1_lead;
  logic [7:0]  cfg1_trail;
  logic [7:0]  cfg1_thr_p;
  logic [7:0]  cfg1_thr_v;
  logic [15:0] cfg1_init_p;
  logic [15:0] cfg1_init_v;

  logic [3:0]  prof0_index;
  logic [2:0]  prof0_modulation;
  logic [7:0]  prof0_cw_length;
  logic [3:0]  prof1_index;
  logic [2:0]  prof1_modulation;
  logic [7:0]  prof1_cw_length;

  brx_regfile #(
    .TAPS (TAPS)
  ) u_regfile (
    .clk              (rx_clk),
    .rst_n            (rx_rst_sync_n),
    .test_enable      (test_enable),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_addr      (access_addr),
    .access_wdata     (access_wdata),
    .access_done      (access_done),
    .access_error     (access_error),
    .access_rdata     (access_rdata),
    .coef_rd_valid    (coef_rd_valid),
    .coef_rd_channel  (coef_rd_channel),
    .coef_rd_tap      (coef_rd_tap),
    .coef_rd_done     (coef_rd_done),
    .coef_rd_data     (coef_rd_data),
    .overflow0        (overflow0),
    .overflow1        (overflow1),
    .cfg0_main_tap    (cfg0_main_tap),
    .cfg0_step        (cfg0_step),
    .cfg0_shift_p     (cfg0_shift_p),
    .cfg0_shift_v     (cfg0_shift_v),
    .cfg0_enable_p    (cfg0_enable_p),
    .cfg0_enable_v    (cfg0_enable_v),
    .cfg0_lead        (cfg0_lead),
    .cfg0_trail       (cfg0_trail),
    .cfg0_thr_p       (cfg0_thr_p),
    .cfg0_thr_v       (cfg0_thr_v),
    .cfg0_init_p      (cfg0_init_p),
    .cfg0_init_v      (cfg0_init_v),
    .cfg1_main_tap    (cfg1_main_tap),
    .cfg1_step        (cfg1_step),
    .cfg1_shift_p     (cfg1_shift_p),
    .cfg1_shift_v     (cfg1_shift_v),
    .cfg1_enable_p    (cfg1_enable_p),
    .cfg1_enable_v    (cfg1_enable_v),
    .cfg1_lead        (cfg1_lead),
    .cfg1_trail       (cfg1_trail),
    .cfg1_thr_p       (cfg1_thr_p),
    .cfg1_thr_v       (cfg1_thr_v),
    .cfg1_init_p      (cfg1_init_p),
    .cfg1_init_v      (cfg1_init_v),
    .prof0_index      (prof0_index),
    .prof0_modulation (prof0_modulation),
    .prof0_cw_length  (prof0_cw_length),
    .prof1_index      (prof1_index),
    .prof1_modulation (prof1_modulation),
    .prof1_cw_length  (prof1_cw_length)
  );

  // --------------------------------------------------------------------------
  // Slot strobes and decided symbols
  // --------------------------------------------------------------------------

  logic        slot_start0;
  logic        slot_start1;

  logic        sym0_valid;
  logic [5:0]  sym0_bits;
  logic        sym0_hit;
  logic        sym0_first;
  logic        sym0_last;
  logic        sym1_valid;
  logic [5:0]  sym1_bits;
  logic        sym1_hit;
  logic        sym1_first;
  logic        sym1_last;

  // --------------------------------------------------------------------------
  // Channel 0 staging
  // --------------------------------------------------------------------------

  logic        iss0_valid;
  logic [11:0] iss0_i;
  logic [11:0] iss0_q;
  logic        iss0_first;
  logic        iss0_discard;
  logic        iss0_flush;
  logic        iss0_last;

  logic [2:0]  brst0_main_tap;
  logic [3:0]  brst0_step;
  logic [3:0]  brst0_shift_p;
  logic [3:0]  brst0_shift_v;
  logic        brst0_enable_p;
  logic        brst0_enable_v;
  logic [7:0]  brst0_lead;
  logic [7:0]  brst0_trail;
  logic [7:0]  brst0_thr_p;
  logic [7:0]  brst0_thr_v;
  logic [15:0] brst0_init_p;
  logic [15:0] brst0_init_v;
  logic [2:0]  brst0_modulation;
  logic [7:0]  brst0_cw_length;
  logic [23:0] brst0_timestamp;

  brx_staging u_staging0 (
    .clk             (rx_clk),
    .rst_n           (rx_rst_sync_n),
    .test_enable     (test_enable),
    .slot_start      (slot_start0),
    .smp_valid       (smp0_valid),
    .smp_ready       (smp0_ready),
    .smp_i           (smp0_i),
    .smp_q           (smp0_q),
    .smp_start       (smp0_start),
    .smp_end         (smp0_end),
    .smp_profile     (smp0_profile),
    .timestamp       (e_ts),
    .cfg_main_tap    (cfg0_main_tap),
    .cfg_step        (cfg0_step),
    .cfg_shift_p     (cfg0_shift_p),
    .cfg_shift_v     (cfg0_shift_v),
    .cfg_enable_p    (cfg0_enable_p),
    .cfg_enable_v    (cfg0_enable_v),
    .cfg_lead        (cfg0_lead),
    .cfg_trail       (cfg0_trail),
    .cfg_thr_p       (cfg0_thr_p),
    .cfg_thr_v       (cfg0_thr_v),
    .cfg_init_p      (cfg0_init_p),
    .cfg_init_v      (cfg0_init_v),
    .prof_index      (prof0_index),
    .prof_modulation (prof0_modulation),
    .prof_cw_length  (prof0_cw_length),
    .iss_valid       (iss0_valid),
    .iss_i           (iss0_i),
    .iss_q           (iss0_q),
    .iss_first       (iss0_first),
    .iss_discard     (iss0_discard),
    .iss_flush       (iss0_flush),
    .iss_last        (iss0_last),
    .brst_main_tap   (brst0_main_tap),
    .brst_step       (brst0_step),
    .brst_shift_p    (brst0_shift_p),
    .brst_shift_v    (brst0_shift_v),
    .brst_enable_p   (brst0_enable_p),
    .brst_enable_v   (brst0_enable_v),
    .brst_lead       (brst0_lead),
    .brst_trail      (brst0_trail),
    .brst_thr_p      (brst0_thr_p),
    .brst_thr_v      (brst0_thr_v),
    .brst_init_p     (brst0_init_p),
    .brst_init_v     (brst0_init_v),
    .brst_modulation (brst0_modulation),
    .brst_cw_length  (brst0_cw_length),
    .brst_timestamp  (brst0_timestamp)
  );

  // --------------------------------------------------------------------------
  // Channel 1 staging
  // --------------------------------------------------------------------------

  logic        iss1_valid;
  logic [11:0] iss1_i;
  logic [11:0] iss1_q;
  logic        iss1_first;
  logic        iss1_discard;
  logic        iss1_flush;
  logic        iss1_last;

  logic [2:0]  brst1_main_tap;
  logic [3:0]  brst1_step;
  logic [3:0]  brst1_shift_p;
  logic [3:0]  brst1_shift_v;
  logic        brst1_enable_p;
  logic        brst1_enable_v;
  logic [7:0]  brst1_lead;
  logic [7:0]  brst1_trail;
  logic [7:0]  brst1_thr_p;
  logic [7:0]  brst1_thr_v;
  logic [15:0] brst1_init_p;
  logic [15:0] brst1_init_v;
  logic [2:0]  brst1_modulation;
  logic [7:0]  brst1_cw_length;
  logic [23:0] brst1_timestamp;

  brx_staging u_staging1 (
    .clk             (rx_clk),
    .rst_n           (rx_rst_sync_n),
    .test_enable     (test_enable),
    .slot_start      (slot_start1),
    .smp_valid       (smp1_valid),
    .smp_ready       (smp1_ready),
    .smp_i           (smp1_i),
    .smp_q           (smp1_q),
    .smp_start       (smp1_start),
    .smp_end         (smp1_end),
    .smp_profile     (smp1_profile),
    .timestamp       (e_ts),
    .cfg_main_tap    (cfg1_main_tap),
    .cfg_step        (cfg1_step),
    .cfg_shift_p     (cfg1_shift_p),
    .cfg_shift_v     (cfg1_shift_v),
    .cfg_enable_p    (cfg1_enable_p),
    .cfg_enable_v    (cfg1_enable_v),
    .cfg_lead        (cfg1_lead),
    .cfg_trail       (cfg1_trail),
    .cfg_thr_p       (cfg1_thr_p),
    .cfg_thr_v       (cfg1_thr_v),
    .cfg_init_p      (cfg1_init_p),
    .cfg_init_v      (cfg1_init_v),
    .prof_index      (prof1_index),
    .prof_modulation (prof1_modulation),
    .prof_cw_length  (prof1_cw_length),
    .iss_valid       (iss1_valid),
    .iss_i           (iss1_i),
    .iss_q           (iss1_q),
    .iss_first       (iss1_first),
    .iss_discard     (iss1_discard),
    .iss_flush       (iss1_flush),
    .iss_last        (iss1_last),
    .brst_main_tap   (brst1_main_tap),
    .brst_step       (brst1_step),
    .brst_shift_p    (brst1_shift_p),
    .brst_shift_v    (brst1_shift_v),
    .brst_enable_p   (brst1_enable_p),
    .brst_enable_v   (brst1_enable_v),
    .brst_lead       (brst1_lead),
    .brst_trail      (brst1_trail),
    .brst_thr_p      (brst1_thr_p),
    .brst_thr_v      (brst1_thr_v),
    .brst_init_p     (brst1_init_p),
    .brst_init_v     (brst1_init_v),
    .brst_modulation (brst1_modulation),
    .brst_cw_length  (brst1_cw_length),
    .brst_timestamp  (brst1_timestamp)
  );

  // --------------------------------------------------------------------------
  // Equalizer, slicers and detectors
  // --------------------------------------------------------------------------

  brx_core #(
    .TAPS (TAPS)
  ) u_core (
    .clk              (rx_clk),
    .rst_n            (rx_rst_sync_n),
    .test_enable      (test_enable),
    .slot_start0      (slot_start0),
    .slot_start1      (slot_start1),
    .iss0_valid       (iss0_valid),
    .iss0_i           (iss0_i),
    .iss0_q           (iss0_q),
    .iss0_first       (iss0_first),
    .iss0_discard     (iss0_discard),
    .iss0_flush       (iss0_flush),
    .iss0_last        (iss0_last),
    .brst0_main_tap   (brst0_main_tap),
    .brst0_step       (brst0_step),
    .brst0_shift_p    (brst0_shift_p),
    .brst0_shift_v    (brst0_shift_v),
    .brst0_enable_p   (brst0_enable_p),
    .brst0_enable_v   (brst0_enable_v),
    .brst0_trail      (brst0_trail),
    .brst0_thr_p      (brst0_thr_p),
    .brst0_thr_v      (brst0_thr_v),
    .brst0_init_p     (brst0_init_p),
    .brst0_init_v     (brst0_init_v),
    .brst0_modulation (brst0_modulation),
    .iss1_valid       (iss1_valid),
    .iss1_i           (iss1_i),
    .iss1_q           (iss1_q),
    .iss1_first       (iss1_first),
    .iss1_discard     (iss1_discard),
    .iss1_flush       (iss1_flush),
    .iss1_last        (iss1_last),
    .brst1_main_tap   (brst1_main_tap),
    .brst1_step       (brst1_step),
    .brst1_shift_p    (brst1_shift_p),
    .brst1_shift_v    (brst1_shift_v),
    .brst1_enable_p   (brst1_enable_p),
    .brst1_enable_v   (brst1_enable_v),
    .brst1_trail      (brst1_trail),
    .brst1_thr_p      (brst1_thr_p),
    .brst1_thr_v      (brst1_thr_v),
    .brst1_init_p     (brst1_init_p),
    .brst1_init_v     (brst1_init_v),
    .brst1_modulation (brst1_modulation),
    .sym0_valid       (sym0_valid),
    .sym0_bits        (sym0_bits),
    .sym0_hit         (sym0_hit),
    .sym0_first       (sym0_first),
    .sym0_last        (sym0_last),
    .sym1_valid       (sym1_valid),
    .sym1_bits        (sym1_bits),
    .sym1_hit         (sym1_hit),
    .sym1_first       (sym1_first),
    .sym1_last        (sym1_last),
    .coef_rd_valid    (coef_rd_valid),
    .coef_rd_channel  (coef_rd_channel),
    .coef_rd_tap      (coef_rd_tap),
    .coef_rd_done     (coef_rd_done),
    .coef_rd_data     (coef_rd_data)
  );

  // --------------------------------------------------------------------------
  // Channel 0 symbol store, packer and output
  // --------------------------------------------------------------------------

  logic        sym0_mem_enable;
  logic        sym0_mem_write;
  logic [7:0]  sym0_mem_addr;
  logic [31:0] sym0_mem_wdata;
  logic [31:0] sym0_mem_wmask;
  logic [31:0] sym0_mem_rdata;
  logic        byte0_mem_enable;
  logic        byte0_mem_write;
  logic [7:0]  byte0_mem_addr;
  logic [31:0] byte0_mem_wdata;
  logic [31:0] byte0_mem_wmask;
  logic [31:0] byte0_mem_rdata;

  brx_byte_path u_byte_path0 (
    .clk             (rx_clk),
    .rst_n           (rx_rst_sync_n),
    .test_enable     (test_enable),
    .sym_valid       (sym0_valid),
    .sym_bits        (sym0_bits),
    .sym_hit         (sym0_hit),
    .sym_first       (sym0_first),
    .sym_last        (sym0_last),
    .brst_lead       (brst0_lead),
    .brst_trail      (brst0_trail),
    .brst_modulation (brst0_modulation),
    .brst_cw_length  (brst0_cw_length),
    .brst_timestamp  (brst0_timestamp),
    .byte_valid      (byte0_valid),
    .byte_ready      (byte0_ready),
    .byte_data       (byte0_data),
    .byte_erasure    (byte0_erasure),
    .byte_cw_start   (byte0_cw_start),
    .byte_cw_end     (byte0_cw_end),
    .byte_timestamp  (byte0_timestamp),
    .overflow        (overflow0),
    .sym_mem_enable  (sym0_mem_enable),
    .sym_mem_write   (sym0_mem_write),
    .sym_mem_addr    (sym0_mem_addr),
    .sym_mem_wdata   (sym0_mem_wdata),
    .sym_mem_wmask   (sym0_mem_wmask),
    .sym_mem_rdata   (sym0_mem_rdata),
    .byte_mem_enable (byte0_mem_enable),
    .byte_mem_write  (byte0_mem_write),
    .byte_mem_addr   (byte0_mem_addr),
    .byte_mem_wdata  (byte0_mem_wdata),
    .byte_mem_wmask  (byte0_mem_wmask),
    .byte_mem_rdata  (byte0_mem_rdata)
  );

  brx_sram u_sym0 (
    .clk    (rx_clk),
    .enable (sym0_mem_enable),
    .write  (sym0_mem_write),
    .addr   (sym0_mem_addr),
    .wdata  (sym0_mem_wdata),
    .wmask  (sym0_mem_wmask),
    .rdata  (sym0_mem_rdata)
  );

  brx_sram u_byte0 (
    .clk    (rx_clk),
    .enable (byte0_mem_enable),
    .write  (byte0_mem_write),
    .addr   (byte0_mem_addr),
    .wdata  (byte0_mem_wdata),
    .wmask  (byte0_mem_wmask),
    .rdata  (byte0_mem_rdata)
  );

  // --------------------------------------------------------------------------
  // Channel 1 symbol store, packer and output
  // --------------------------------------------------------------------------

  logic        sym1_mem_enable;
  logic        sym1_mem_write;
  logic [7:0]  sym1_mem_addr;
  logic [31:0] sym1_mem_wdata;
  logic [31:0] sym1_mem_wmask;
  logic [31:0] sym1_mem_rdata;
  logic        byte1_mem_enable;
  logic        byte1_mem_write;
  logic [7:0]  byte1_mem_addr;
  logic [31:0] byte1_mem_wdata;
  logic [31:0] byte1_mem_wmask;
  logic [31:0] byte1_mem_rdata;

  brx_byte_path u_byte_path1 (
    .clk             (rx_clk),
    .rst_n           (rx_rst_sync_n),
    .test_enable     (test_enable),
    .sym_valid       (sym1_valid),
    .sym_bits        (sym1_bits),
    .sym_hit         (sym1_hit),
    .sym_first       (sym1_first),
    .sym_last        (sym1_last),
    .brst_lead       (brst1_lead),
    .brst_trail      (brst1_trail),
    .brst_modulation (brst1_modulation),
    .brst_cw_length  (brst1_cw_length),
    .brst_timestamp  (brst1_timestamp),
    .byte_valid      (byte1_valid),
    .byte_ready      (byte1_ready),
    .byte_data       (byte1_data),
    .byte_erasure    (byte1_erasure),
    .byte_cw_start   (byte1_cw_start),
    .byte_cw_end     (byte1_cw_end),
    .byte_timestamp  (byte1_timestamp),
    .overflow        (overflow1),
    .sym_mem_enable  (sym1_mem_enable),
    .sym_mem_write   (sym1_mem_write),
    .sym_mem_addr    (sym1_mem_addr),
    .sym_mem_wdata   (sym1_mem_wdata),
    .sym_mem_wmask   (sym1_mem_wmask),
    .sym_mem_rdata   (sym1_mem_rdata),
    .byte_mem_enable (byte1_mem_enable),
    .byte_mem_write  (byte1_mem_write),
    .byte_mem_addr   (byte1_mem_addr),
    .byte_mem_wdata  (byte1_mem_wdata),
    .byte_mem_wmask  (byte1_mem_wmask),
    .byte_mem_rdata  (byte1_mem_rdata)
  );

  brx_sram u_sym1 (
    .clk    (rx_clk),
    .enable (sym1_mem_enable),
    .write  (sym1_mem_write),
    .addr   (sym1_mem_addr),
    .wdata  (sym1_mem_wdata),
    .wmask  (sym1_mem_wmask),
    .rdata  (sym1_mem_rdata)
  );

  brx_sram u_byte1 (
    .clk    (rx_clk),
    .enable (byte1_mem_enable),
    .write  (byte1_mem_write),
    .addr   (byte1_mem_addr),
    .wdata  (byte1_mem_wdata),
    .wmask  (byte1_mem_wmask),
    .rdata  (byte1_mem_rdata)
  );

endmodule
