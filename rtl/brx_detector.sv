// ============================================================================
// brx_detector.sv
// Impulse detector, adaptation freeze and update command
// ============================================================================

module brx_detector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // burst settings, loaded at the first issue
  input  logic        burst_start,
  input  logic        enable_p,
  input  logic        enable_v,
  input  logic [7:0]  threshold_p,
  input  logic [7:0]  threshold_v,
  input  logic [3:0]  shift_p,
  input  logic [3:0]  shift_v,
  input  logic [15:0] init_p,
  input  logic [15:0] init_v,
  input  logic [7:0]  trail,

  // slicer output, held from the strobe to the next output
  input  logic        in_valid,
  input  logic [5:0]  in_bits,
  input  logic [10:0] in_error_i,
  input  logic [10:0] in_error_q,
  input  logic [12:0] in_envelope,
  input  logic        in_discard,
  input  logic        in_flush,
  input  logic        in_last,

  // decided symbols
  output logic        sym_valid,
  output logic [5:0]  sym_bits,
  output logic        sym_hit,
  output logic        sym_first,
  output logic        sym_last,

  // update command, held until the next output
  output logic        command_valid,
  output logic        command_apply,
  output logic        command_sign_i,
  output logic        command_sign_q
);

  // Error power reaches 2^21 at a QPSK error of -1024 on both axes. An
  // average never exceeds the larger of its initial value and its largest
  // sample, which sets the widths below.
  localparam int SQUARE_BITS    = 21;
  localparam int POWER_BITS     = 22;
  localparam int ENVELOPE_BITS  = 13;
  localparam int AVG_P_BITS     = 22;
  localparam int AVG_V_BITS     = 16;
  localparam int PRODUCT_P_BITS = AVG_P_BITS + 8;
  localparam int PRODUCT_V_BITS = AVG_V_BITS + 8;
  localparam int LIMIT_P_BITS   = AVG_P_BITS + 4;
  localparam int LIMIT_V_BITS   = AVG_V_BITS + 4;
  localparam int DELTA_P_BITS   = AVG_P_BITS + 1;
  localparam int DELTA_V_BITS   = AVG_V_BITS + 1;
  localparam int FLOOR          = 16;

  // --------------------------------------------------------------------------
  // Error power
  // --------------------------------------------------------------------------

  // The square of I is taken in the strobe cycle and that of Q in the next.
  // Each axis has its own squarer and the select picks a product, so that
  // square_valid no longer drives the squarer's inputs through a fanout tree
  // (the select and the squarer behind it missed setup at the slow corner at
  // global route of the fourth routing). The registered square is unchanged
  // to the bit and the cycle.
  logic                   square_valid;
  logic                   power_valid;
  logic signed [10:0]     error_i;
  logic signed [10:0]     error_q;
  logic [SQUARE_BITS-1:0] square_i;
  logic [SQUARE_BITS-1:0] square_q;
  logic [SQUARE_BITS-1:0] square;
  logic [SQUARE_BITS-1:0] square_prev;
  logic [POWER_BITS-1:0]  power;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
      power_valid  <= 1'b0;
    end else begin
      square_valid <= in_valid;
      power_valid  <= square_valid;
    end
  end

  assign error_i  = signed'(in_error_i);
  assign error_q  = signed'(in_error_q);
  assign square_i = SQUARE_BITS'(error_i * error_i);
  assign square_q = SQUARE_BITS'(error_q * error_q);

  always_ff @(posedge clk) begin
    square      <= square_valid ? square_q : square_i;
    square_prev <= square;
  end

  assign power = POWER_BITS'(square_prev) + POWER_BITS'(square);

  // --------------------------------------------------------------------------
  // Decision
  // --------------------------------------------------------------------------
  logic [AVG_P_BITS-1:0]   average_p;
  logic [AVG_V_BITS-1:0]   average_v;
  logic [PRODUCT_P_BITS-1:0] product_p;
  logic [PRODUCT_V_BITS-1:0] product_v;
  logic [LIMIT_P_BITS-1:0]   limit_p;
  logic [LIMIT_V_BITS-1:0]   limit_v;
  logic [7:0]              freeze_count;
  logic                    first_pending;

  logic over_p;
  logic over_v;
  logic hit;
  logic decided;
  logic frozen;

  assign over_p  = LIMIT_P_BITS'(power) > limit_p;
  assign over_v  = LIMIT_V_BITS'(in_envelope) > limit_v;
  assign hit     = (enable_p & over_p) | (enable_v & over_v);
  assign decided = power_valid & ~in_discard;
  assign frozen  = hit | (freeze_count != 8'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_valid     <= 1'b0;
      sym_hit       <= 1'b0;
      sym_first     <= 1'b0;
      sym_last      <= 1'b0;
      command_valid <= 1'b0;
      command_apply <= 1'b0;
      freeze_count  <= '0;
      first_pending <= 1'b0;
    end else begin
      sym_valid     <= decided;
      sym_hit       <= decided & hit;
      sym_first     <= decided & first_pending;
      sym_last      <= decided & in_last;
      command_valid <= power_valid;
      if (power_valid) begin
        command_apply <= decided & ~in_flush & ~frozen;
      end

      // a hit freezes its own symbol and the trailing guard after it
      if (burst_start) begin
        freeze_count <= '0;
      end else if (decided && hit) begin
        freeze_count <= trail;
      end else if (decided && freeze_count != 8'd0) begin
        freeze_count <= freeze_count - 8'd1;
      end

      if (burst_start) begin
        first_pending <= 1'b1;
      end else if (decided) begin
        first_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (power_valid) begin
      command_sign_i <= in_error_i[10];
      command_sign_q <= in_error_q[10];
    end
  end

  // the slicer holds the bits past the strobe
  assign sym_bits = in_bits;

  // --------------------------------------------------------------------------
  // Running averages
  // --------------------------------------------------------------------------

  // samples clamped to their limits
  logic                     clamp_valid;
  logic [POWER_BITS-1:0]    clamp_p;
  logic [ENVELOPE_BITS-1:0] clamp_v;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clamp_valid <= 1'b0;
    end else begin
      clamp_valid <= decided;
    end
  end

  always_ff @(posedge clk) begin
    clamp_p <= over_p ? POWER_BITS'(limit_p) : power;
    clamp_v <= over_v ? ENVELOPE_BITS'(limit_v) : in_envelope;
  end

  // The shift of A - X rounds down, so subtracting it moves the average by
  // the ceiling of (X - A) / 2^shift.
  logic                           step_valid;
  logic signed [DELTA_P_BITS-1:0] delta_p;
  logic signed [DELTA_V_BITS-1:0] delta_v;
  logic signed [DELTA_P_BITS-1:0] step_p;
  logic signed [DELTA_V_BITS-1:0] step_v;

  assign delta_p = signed'(DELTA_P_BITS'(average_p)) - signed'(DELTA_P_BITS'(clamp_p));
  assign delta_v = signed'(DELTA_V_BITS'(average_v)) - signed'(DELTA_V_BITS'(clamp_v));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= clamp_valid;
    end
  end

  always_ff @(posedge clk) begin
    step_p <= delta_p >>> shift_p;
    step_v <= delta_v >>> shift_v;
  end

  // The new average never falls below the clamped sample or the old
  // average, so it is never negative.
  logic [AVG_P_BITS-1:0] next_p;
  logic [AVG_V_BITS-1:0] next_v;

  assign next_p = AVG_P_BITS'(signed'(DELTA_P_BITS'(average_p)) - step_p);
  assign next_v = AVG_V_BITS'(signed'(DELTA_V_BITS'(average_v)) - step_v);

  logic average_clk;

  brx_clock_gate u_average_gate (
    .clk         (clk),
    .enable      (burst_start | step_valid),
    .test_enable (test_enable),
    .gated_clk   (average_clk)
  );

  always_ff @(posedge average_clk) begin
    if (burst_start) begin
      average_p <= (init_p[15:4] == '0) ? AVG_P_BITS'(FLOOR) : AVG_P_BITS'(init_p);
      average_v <= (init_v[15:4] == '0) ? AVG_V_BITS'(FLOOR) : init_v;
    end else begin
      average_p <= (next_p[AVG_P_BITS-1:4] == '0) ? AVG_P_BITS'(FLOOR) : next_p;
      average_v <= (next_v[AVG_V_BITS-1:4] == '0) ? AVG_V_BITS'(FLOOR) : next_v;
    end
  end

  // --------------------------------------------------------------------------
  // Limits
  // --------------------------------------------------------------------------

  // Each product is formed by shift and add over eight cycles, most
  // significant threshold bit first, starting the cycle after an average is
  // written. It is done at least eleven cycles before the next compare, so
  // the product register doubles as the limit.
  logic       limit_start;
  logic       limit_busy;
  logic [2:0] limit_bit;
  logic       take_p;
  logic       take_v;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      limit_start <= 1'b0;
      limit_busy  <= 1'b0;
      limit_bit   <= '0;
    end else begin
      limit_start <= burst_start | step_valid;
      if (limit_start) begin
        limit_busy <= 1'b1;
        limit_bit  <= 3'd6;
      end else if (limit_busy) begin
        if (limit_bit == 3'd0) begin
          limit_busy <= 1'b0;
        end else begin
          limit_bit <= limit_bit - 3'd1;
        end
      end
    end
  end

  assign take_p = limit_start ? threshold_p[7] : threshold_p[limit_bit];
  assign take_v = limit_start ? threshold_v[7] : threshold_v[limit_bit];

  // The sum is formed from the registers alone and the threshold bit picks
  // the sum or the shifted product after it, so that the bit's select does
  // not gate the adder's input (that path missed setup at the slow corner on
  // the fourth routing's ECO database). The product is unchanged to the bit
  // and the cycle.
  logic [PRODUCT_P_BITS-1:0] shifted_p;
  logic [PRODUCT_V_BITS-1:0] shifted_v;
  logic [PRODUCT_P_BITS-1:0] sum_p;
  logic [PRODUCT_V_BITS-1:0] sum_v;

  assign shifted_p = {product_p[PRODUCT_P_BITS-2:0], 1'b0};
  assign shifted_v = {product_v[PRODUCT_V_BITS-2:0], 1'b0};
  assign sum_p     = shifted_p + PRODUCT_P_BITS'(average_p);
  assign sum_v     = shifted_v + PRODUCT_V_BITS'(average_v);

  always_ff @(posedge clk) begin
    if (limit_start) begin
      product_p <= take_p ? PRODUCT_P_BITS'(average_p) : '0;
      product_v <= take_v ? PRODUCT_V_BITS'(average_v) : '0;
    end else if (limit_busy) begin
      product_p <= take_p ? sum_p : shifted_p;
      product_v <= take_v ? sum_v : shifted_v;
    end
  end

  assign limit_p = product_p[PRODUCT_P_BITS-1:4];
  assign limit_v = product_v[PRODUCT_V_BITS-1:4];

  always_ff @(posedge clk) begin
    if (power_valid) begin
      assert (!limit_start && !limit_busy)
        else $error("brx_detector: compare while a limit is being formed");
    end
  end

endmodule
