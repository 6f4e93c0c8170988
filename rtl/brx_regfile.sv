// ============================================================================
// brx_regfile.sv
// Register map, profile table and coefficient reads
// ============================================================================

module brx_regfile #(
  parameter int TAPS = 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // access from the responder
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [7:0]  access_addr,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic        access_error,
  output logic [31:0] access_rdata,

  // coefficient reads from the equalizer
  output logic        coef_rd_valid,
  output logic        coef_rd_channel,
  output logic [4:0]  coef_rd_tap,
  input  logic        coef_rd_done,
  input  logic [31:0] coef_rd_data,

  // store overflow pulses
  input  logic        overflow0,
  input  logic        overflow1,

  // channel 0 configuration
  output logic [2:0]  cfg0_main_tap,
  output logic [3:0]  cfg0_step,
  output logic [3:0]  cfg0_shift_p,
  output logic [3:0]  cfg0_shift_v,
  output logic        cfg0_enable_p,
  output logic        cfg0_enable_v,
  output logic [7:0]  cfg0_lead,
  output logic [7:0]  cfg0_trail,
  output logic [7:0]  cfg0_thr_p,
  output logic [7:0]  cfg0_thr_v,
  output logic [15:0] cfg0_init_p,
  output logic [15:0] cfg0_init_v,

  // channel 1 configuration
  output logic [2:0]  cfg1_main_tap,
  output logic [3:0]  cfg1_step,
  output logic [3:0]  cfg1_shift_p,
  output logic [3:0]  cfg1_shift_v,
  output logic        cfg1_enable_p,
  output logic        cfg1_enable_v,
  output logic [7:0]  cfg1_lead,
  output logic [7:0]  cfg1_trail,
  output logic [7:0]  cfg1_thr_p,
  output logic [7:0]  cfg1_thr_v,
  output logic [15:0] cfg1_init_p,
  output logic [15:0] cfg1_init_v,

  // profile lookups
  input  logic [3:0]  prof0_index,
  output logic [2:0]  prof0_modulation,
  output logic [7:0]  prof0_cw_length,
  input  logic [3:0]  prof1_index,
  output logic [2:0]  prof1_modulation,
  output logic [7:0]  prof1_cw_length
);

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------

  localparam logic [31:0] ID_VALUE = {16'h4252, 8'h03, 8'(TAPS)};

  logic       is_id;
  logic       is_status;
  logic       is_scratch;
  logic [1:0] is_channel;
  logic       is_profile;
  logic       is_coef;
  logic       tap_valid;
  logic       read_only;
  logic       mapped;
  logic       coef_start;
  logic       write;

  assign is_id         = access_addr == 8'h00;
  assign is_status     = access_addr == 8'h01;
  assign is_scratch    = access_addr == 8'h02;
  assign is_channel[0] = access_addr[7:2] == 6'b0001_00;
  assign is_channel[1] = access_addr[7:2] == 6'b0010_00;
  assign is_profile    = access_addr[7:4] == 4'h3;
  assign is_coef       = access_addr[7:6] == 2'b01;
  assign tap_valid     = access_addr[4:0] < 5'(TAPS);

  assign mapped       = is_id | is_status | is_scratch | (|is_channel) | is_profile | (is_coef & tap_valid);
  assign read_only    = is_id | is_coef;
  assign access_error = ~mapped | (access_write & read_only);

  assign write      = access_valid & access_write & ~access_error;
  assign coef_start = access_valid & ~access_write & is_coef & tap_valid;

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------

  // Every enable here carries ~rst_n, so that the gated clocks run during
  // reset and the registers take their reset values in a simulation that
  // starts with reset already low.
  logic in_reset;

  assign in_reset = ~rst_n;

  // --------------------------------------------------------------------------
  // Write clamps
  // --------------------------------------------------------------------------

  logic [7:0] clamp_lead;
  logic [7:0] clamp_trail;
  logic [7:0] clamp_thr_p;
  logic [7:0] clamp_thr_v;
  logic [2:0] clamp_modulation;
  logic [7:0] clamp_cw_length;

  assign clamp_lead       = (access_wdata[7:0]   > 8'd200) ? 8'd200 : access_wdata[7:0];
  assign clamp_trail      = (access_wdata[23:16] > 8'd200) ? 8'd200 : access_wdata[23:16];
  assign clamp_thr_p      = (access_wdata[7:0]   < 8'd17)  ? 8'd17  : access_wdata[7:0];
  assign clamp_thr_v      = (access_wdata[15:8]  < 8'd17)  ? 8'd17  : access_wdata[15:8];
  assign clamp_modulation = (access_wdata[2:0]   > 3'd4)   ? 3'd4   : access_wdata[2:0];
  assign clamp_cw_length  = (access_wdata[15:8]  < 8'd16)  ? 8'd16  : access_wdata[15:8];

  // --------------------------------------------------------------------------
  // STATUS and SCRATCH
  // --------------------------------------------------------------------------

  // An overflow pulse in the same cycle as a clearing write leaves its bit set.
  logic [1:0]  status;
  logic [1:0]  status_clear;
  logic [31:0] scratch;
  logic        scratch_clk;

  assign status_clear = (write & is_status) ? access_wdata[1:0] : 2'b00;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= 2'b00;
    end else begin
      status <= (status & ~status_clear) | {overflow1, overflow0};
    end
  end

  brx_clock_gate u_scratch_gate (
    .clk         (clk),
    .enable      ((write & is_scratch) | in_reset),
    .test_enable (test_enable),
    .gated_clk   (scratch_clk)
  );

  always_ff @(posedge scratch_clk or negedge rst_n) begin
    if (!rst_n) begin
      scratch <= '0;
    end else begin
      scratch <= access_wdata;
    end
  end

  // --------------------------------------------------------------------------
  // Channel registers
  // --------------------------------------------------------------------------

  logic [31:0] ctrl_word    [2];
  logic [31:0] guard_word   [2];
  logic [31:0] thresh_word  [2];
  logic [31:0] avginit_word [2];

  for (genvar c = 0; c < 2; c++) begin : g_channel
    logic [3:0]  word_write;
    logic        ctrl_clk;
    logic        guard_clk;
    logic        thresh_clk;
    logic        avginit_clk;
    logic [16:0] ctrl;
    logic [15:0] guard;
    logic [15:0] thresh;
    logic [31:0] avginit;

    assign word_write[0] = write & is_channel[c] & (access_addr[1:0] == 2'd0);
    assign word_write[1] = write & is_channel[c] & (access_addr[1:0] == 2'd1);
    assign word_write[2] = write & is_channel[c] & (access_addr[1:0] == 2'd2);
    assign word_write[3] = write & is_channel[c] & (access_addr[1:0] == 2'd3);

    // CTRL
    brx_clock_gate u_ctrl_gate (
      .clk         (clk),
      .enable      (word_write[0] | in_reset),
      .test_enable (test_enable),
      .gated_clk   (ctrl_clk)
    );

    always_ff @(posedge ctrl_clk or negedge rst_n) begin
      if (!rst_n) begin
        ctrl <= {14'h3448, 3'd2};
      end else begin
        ctrl <= {access_wdata[17:4], access_wdata[2:0]};
      end
    end

    // GUARD
    brx_clock_gate u_guard_gate (
      .clk         (clk),
      .enable      (word_write[1] | in_reset),
      .test_enable (test_enable),
      .gated_clk   (guard_clk)
    );

    always_ff @(posedge guard_clk or negedge rst_n) begin
      if (!rst_n) begin
        guard <= {8'd4, 8'd4};
      end else begin
        guard <= {clamp_trail, clamp_lead};
      end
    end

    // THRESH
    brx_clock_gate u_thresh_gate (
      .clk         (clk),
      .enable      (word_write[2] | in_reset),
      .test_enable (test_enable),
      .gated_clk   (thresh_clk)
    );

    always_ff @(posedge thresh_clk or negedge rst_n) begin
      if (!rst_n) begin
        thresh <= 16'h3040;
      end else begin
        thresh <= {clamp_thr_v, clamp_thr_p};
      end
    end

    // AVGINIT
    brx_clock_gate u_avginit_gate (
      .clk         (clk),
      .enable      (word_write[3] | in_reset),
      .test_enable (test_enable),
      .gated_clk   (avginit_clk)
    );

    always_ff @(posedge avginit_clk or negedge rst_n) begin
      if (!rst_n) begin
        avginit <= 32'h0400_0100;
      end else begin
        avginit <= access_wdata;
      end
    end

    // register words as read back
    assign ctrl_word[c]    = {14'd0, ctrl[16:3], 1'b0, ctrl[2:0]};
    assign guard_word[c]   = {8'd0, guard[15:8], 8'd0, guard[7:0]};
    assign thresh_word[c]  = {16'd0, thresh};
    assign avginit_word[c] = avginit;
  end

  assign cfg0_main_tap = ctrl_word[0][2:0];
  assign cfg0_step     = ctrl_word[0][7:4];
  assign cfg0_shift_p  = ctrl_word[0][11:8];
  assign cfg0_shift_v  = ctrl_word[0][15:12];
  assign cfg0_enable_p = ctrl_word[0][16];
  assign cfg0_enable_v = ctrl_word[0][17];
  assign cfg0_lead     = guard_word[0][7:0];
  assign cfg0_trail    = guard_word[0][23:16];
  assign cfg0_thr_p    = thresh_word[0][7:0];
  assign cfg0_thr_v    = thresh_word[0][15:8];
  assign cfg0_init_p   = avginit_word[0][15:0];
  assign cfg0_init_v   = avginit_word[0][31:16];

  assign cfg1_main_tap = ctrl_word[1][2:0];
  assign cfg1_step     = ctrl_word[1][7:4];
  assign cfg1_shift_p  = ctrl_word[1][11:8];
  assign cfg1_shift_v  = ctrl_word[1][15:12];
  assign cfg1_enable_p = ctrl_word[1][16];
  assign cfg1_enable_v = ctrl_word[1][17];
  assign cfg1_lead     = guard_word[1][7:0];
  assign cfg1_trail    = guard_word[1][23:16];
  assign cfg1_thr_p    = thresh_word[1][7:0];
  assign cfg1_thr_v    = thresh_word[1][15:8];
  assign cfg1_init_p   = avginit_word[1][15:0];
  assign cfg1_init_v   = avginit_word[1][31:16];

  // --------------------------------------------------------------------------
  // Profile table
  // --------------------------------------------------------------------------

  logic [31:0] profile_word [16];

  for (genvar p = 0; p < 16; p++) begin : g_profile
    logic        entry_clk;
    logic [10:0] entry;

    brx_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((write & is_profile & (access_addr[3:0] == 4'(p))) | in_reset),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry <= {8'd255, 3'd0};
      end else begin
        entry <= {clamp_cw_length, clamp_modulation};
      end
    end

    assign profile_word[p] = {16'd0, entry[10:3], 5'd0, entry[2:0]};
  end

  assign prof0_modulation = profile_word[prof0_index][2:0];
  assign prof0_cw_length  = profile_word[prof0_index][15:8];
  assign prof1_modulation = profile_word[prof1_index][2:0];
  assign prof1_cw_length  = profile_word[prof1_index][15:8];

  // --------------------------------------------------------------------------
  // Coefficient reads
  // --------------------------------------------------------------------------

  // The equalizer answers once, with data held until the next request, so
  // one pending flag is enough.
  logic coef_pending;
  logic coef_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_rd_valid <= 1'b0;
      coef_pending  <= 1'b0;
    end else begin
      coef_rd_valid <= coef_start;
      coef_pending  <= coef_start | (coef_pending & ~coef_rd_done);
    end
  end

  // The full decode of coef_start is too deep for a gate enable, so the tap
  // select is gated on access_valid and keeps its own load condition.
  brx_clock_gate u_coef_gate (
    .clk         (clk),
    .enable      (access_valid | in_reset),
    .test_enable (test_enable),
    .gated_clk   (coef_clk)
  );

  always_ff @(posedge coef_clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_rd_channel <= 1'b0;
      coef_rd_tap     <= 5'd0;
    end else if (coef_start) begin
      coef_rd_channel <= access_addr[5];
      coef_rd_tap     <= access_addr[4:0];
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [31:0] read_data;
  logic        channel;

  assign channel = is_channel[1];

  always_comb begin
    read_data = '0;
    if (is_id) begin
      read_data = ID_VALUE;
    end else if (is_status) begin
      read_data[1:0] = status;
    end else if (is_scratch) begin
      read_data = scratch;
    end else if (|is_channel) begin
      case (access_addr[1:0])
        2'd0:    read_data = ctrl_word[channel];
        2'd1:    read_data = guard_word[channel];
        2'd2:    read_data = thresh_word[channel];
        default: read_data = avginit_word[channel];
      endcase
    end else if (is_profile) begin
      read_data = profile_word[access_addr[3:0]];
    end
  end

  // Writes and erroneous accesses return 0.
  assign access_done  = (access_valid & ~coef_start) | (coef_pending & coef_rd_done);
  assign access_rdata = coef_pending ? coef_rd_data : ((access_write | access_error) ? '0 : read_data);

endmodule
