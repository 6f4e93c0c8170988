// ============================================================================
// brx_core.sv
// Equalizer, slicers and impulse detectors of both channels
// ============================================================================

module brx_core #(
  parameter int TAPS = 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  output logic        slot_start0,
  output logic        slot_start1,

  // channel 0 issues, sample and flags read only in the strobe cycle
  input  logic        iss0_valid,
  input  logic [11:0] iss0_i,
  input  logic [11:0] iss0_q,
  input  logic        iss0_first,
  input  logic        iss0_discard,
  input  logic        iss0_flush,
  input  logic        iss0_last,

  // channel 0 burst snapshot
  input  logic [2:0]  brst0_main_tap,
  input  logic [3:0]  brst0_step,
  input  logic [3:0]  brst0_shift_p,
  input  logic [3:0]  brst0_shift_v,
  input  logic        brst0_enable_p,
  input  logic        brst0_enable_v,
  input  logic [7:0]  brst0_trail,
  input  logic [7:0]  brst0_thr_p,
  input  logic [7:0]  brst0_thr_v,
  input  logic [15:0] brst0_init_p,
  input  logic [15:0] brst0_init_v,
  input  logic [2:0]  brst0_modulation,

  // channel 1 issues, sample and flags read only in the strobe cycle
  input  logic        iss1_valid,
  input  logic [11:0] iss1_i,
  input  logic [11:0] iss1_q,
  input  logic        iss1_first,
  input  logic        iss1_discard,
  input  logic        iss1_flush,
  input  logic        iss1_last,

  // channel 1 burst snapshot
  input  logic [2:0]  brst1_main_tap,
  input  logic [3:0]  brst1_step,
  input  logic [3:0]  brst1_shift_p,
  input  logic [3:0]  brst1_shift_v,
  input  logic        brst1_enable_p,
  input  logic        brst1_enable_v,
  input  logic [7:0]  brst1_trail,
  input  logic [7:0]  brst1_thr_p,
  input  logic [7:0]  brst1_thr_v,
  input  logic [15:0] brst1_init_p,
  input  logic [15:0] brst1_init_v,
  input  logic [2:0]  brst1_modulation,

  // channel 0 symbols
  output logic        sym0_valid,
  output logic [5:0]  sym0_bits,
  output logic        sym0_hit,
  output logic        sym0_first,
  output logic        sym0_last,

  // channel 1 symbols
  output logic        sym1_valid,
  output logic [5:0]  sym1_bits,
  output logic        sym1_hit,
  output logic        sym1_first,
  output logic        sym1_last,

  // Coefficient readback. Channel and tap are taken with the request
  // strobe, and the data holds from the done pulse until the next one.
  input  logic        coef_rd_valid,
  input  logic        coef_rd_channel,
  input  logic [4:0]  coef_rd_tap,
  output logic        coef_rd_done,
  output logic [31:0] coef_rd_data
);

  // --------------------------------------------------------------------------
  // Frame counter
  // --------------------------------------------------------------------------
  brx_frame_counter u_frame (
    .clk         (clk),
    .rst_n       (rst_n),
    .slot_start0 (slot_start0),
    .slot_start1 (slot_start1)
  );

  // --------------------------------------------------------------------------
  // Channel bundles
  // --------------------------------------------------------------------------
  logic [1:0]       iss_valid;
  logic [1:0][11:0] iss_i;
  logic [1:0][11:0] iss_q;
  logic [1:0]       iss_first;
  logic [1:0]       iss_discard;
  logic [1:0]       iss_flush;
  logic [1:0]       iss_last;
  logic [1:0][2:0]  main_tap;
  logic [1:0][3:0]  step;
  logic [1:0][2:0]  modulation;

  assign iss_valid   = {iss1_valid,   iss0_valid};
  assign iss_i       = {iss1_i,       iss0_i};
  assign iss_q       = {iss1_q,       iss0_q};
  assign iss_first   = {iss1_first,   iss0_first};
  assign iss_discard = {iss1_discard, iss0_discard};
  assign iss_flush   = {iss1_flush,   iss0_flush};
  assign iss_last    = {iss1_last,    iss0_last};
  assign main_tap    = {brst1_main_tap,   brst0_main_tap};
  assign step        = {brst1_step,       brst0_step};
  assign modulation  = {brst1_modulation, brst0_modulation};

  // --------------------------------------------------------------------------
  // Equalizer
  // --------------------------------------------------------------------------
  logic [1:0]  command_valid;
  logic [1:0]  command_apply;
  logic [1:0]  command_sign_i;
  logic [1:0]  command_sign_q;
  logic [1:0]  equalized_valid;
  logic [11:0] equalized_i;
  logic [11:0] equalized_q;
  logic [1:0]  equalized_discard;
  logic [1:0]  equalized_flush;
  logic [1:0]  equalized_last;

  brx_equalizer #(
    .TAPS (TAPS)
  ) u_equalizer (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (test_enable),
    .slot_start0     (slot_start0),
    .slot_start1     (slot_start1),
    .iss_valid       (iss_valid),
    .iss_i           (iss_i),
    .iss_q           (iss_q),
    .iss_first       (iss_first),
    .iss_discard     (iss_discard),
    .iss_flush       (iss_flush),
    .iss_last        (iss_last),
    .main_tap        (main_tap),
    .step            (step),
    .command_valid   (command_valid),
    .command_apply   (command_apply),
    .command_sign_i  (command_sign_i),
    .command_sign_q  (command_sign_q),
    .out_valid       (equalized_valid),
    .out_i           (equalized_i),
    .out_q           (equalized_q),
    .out_discard     (equalized_discard),
    .out_flush       (equalized_flush),
    .out_last        (equalized_last),
    .coef_rd_valid   (coef_rd_valid),
    .coef_rd_channel (coef_rd_channel),
    .coef_rd_tap     (coef_rd_tap),
    .coef_rd_done    (coef_rd_done),
    .coef_rd_data    (coef_rd_data)
  );

  // --------------------------------------------------------------------------
  // Slicers
  // --------------------------------------------------------------------------
  logic [1:0]        sliced_valid;
  logic [1:0][5:0]   sliced_bits;
  logic [1:0][10:0]  sliced_error_i;
  logic [1:0][10:0]  sliced_error_q;
  logic [1:0][12:0]  sliced_envelope;
  logic [1:0]        sliced_discard;
  logic [1:0]        sliced_flush;
  logic [1:0]        sliced_last;

  for (genvar c = 0; c < 2; c++) begin : g_slicer
    brx_slicer u_slicer (
      .clk          (clk),
      .rst_n        (rst_n),
      .test_enable  (test_enable),
      .in_valid     (equalized_valid[c]),
      .in_i         (equalized_i),
      .in_q         (equalized_q),
      .in_discard   (equalized_discard[c]),
      .in_flush     (equalized_flush[c]),
      .in_last      (equalized_last[c]),
      .modulation   (modulation[c]),
      .out_valid    (sliced_valid[c]),
      .out_bits     (sliced_bits[c]),
      .out_error_i  (sliced_error_i[c]),
      .out_error_q  (sliced_error_q[c]),
      .out_envelope (sliced_envelope[c]),
      .out_discard  (sliced_discard[c]),
      .out_flush    (sliced_flush[c]),
      .out_last     (sliced_last[c])
    );
  end

  // --------------------------------------------------------------------------
  // Detectors
  // --------------------------------------------------------------------------
  brx_detector u_detector0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (test_enable),
    .burst_start    (iss0_valid & iss0_first),
    .enable_p       (brst0_enable_p),
    .enable_v       (brst0_enable_v),
    .threshold_p    (brst0_thr_p),
    .threshold_v    (brst0_thr_v),
    .shift_p        (brst0_shift_p),
    .shift_v        (brst0_shift_v),
    .init_p         (brst0_init_p),
    .init_v         (brst0_init_v),
    .trail          (brst0_trail),
    .in_valid       (sliced_valid[0]),
    .in_bits        (sliced_bits[0]),
    .in_error_i     (sliced_error_i[0]),
    .in_error_q     (sliced_error_q[0]),
    .in_envelope    (sliced_envelope[0]),
    .in_discard     (sliced_discard[0]),
    .in_flush       (sliced_flush[0]),
    .in_last        (sliced_last[0]),
    .sym_valid      (sym0_valid),
    .sym_bits       (sym0_bits),
    .sym_hit        (sym0_hit),
    .sym_first      (sym0_first),
    .sym_last       (sym0_last),
    .command_valid  (command_valid[0]),
    .command_apply  (command_apply[0]),
    .command_sign_i (command_sign_i[0]),
    .command_sign_q (command_sign_q[0])
  );

  brx_detector u_detector1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (test_enable),
    .burst_start    (iss1_valid & iss1_first),
    .enable_p       (brst1_enable_p),
    .enable_v       (brst1_enable_v),
    .threshold_p    (brst1_thr_p),
    .threshold_v    (brst1_thr_v),
    .shift_p        (brst1_shift_p),
    .shift_v        (brst1_shift_v),
    .init_p         (brst1_init_p),
    .init_v         (brst1_init_v),
    .trail          (brst1_trail),
    .in_valid       (sliced_valid[1]),
    .in_bits        (sliced_bits[1]),
    .in_error_i     (sliced_error_i[1]),
    .in_error_q     (sliced_error_q[1]),
    .in_envelope    (sliced_envelope[1]),
    .in_discard     (sliced_discard[1]),
    .in_flush       (sliced_flush[1]),
    .in_last        (sliced_last[1]),
    .sym_valid      (sym1_valid),
    .sym_bits       (sym1_bits),
    .sym_hit        (sym1_hit),
    .sym_first      (sym1_first),
    .sym_last       (sym1_last),
    .command_valid  (command_valid[1]),
    .command_apply  (command_apply[1]),
    .command_sign_i (command_sign_i[1]),
    .command_sign_q (command_sign_q[1])
  );

endmodule
