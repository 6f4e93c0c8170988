// ============================================================================
// brx_equalizer.sv
// Two-lane complex LMS equalizer shared by both channels
// ============================================================================

module brx_equalizer #(
  parameter int TAPS = 24
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             slot_start0,
  input  logic             slot_start1,

  // issues and burst settings, one entry per channel
  input  logic [1:0]       iss_valid,
  input  logic [1:0][11:0] iss_i,
  input  logic [1:0][11:0] iss_q,
  input  logic [1:0]       iss_first,
  input  logic [1:0]       iss_discard,
  input  logic [1:0]       iss_flush,
  input  logic [1:0]       iss_last,
  input  logic [1:0][2:0]  main_tap,
  input  logic [1:0][3:0]  step,

  // update commands from the detectors, held between strobes
  input  logic [1:0]       command_valid,
  input  logic [1:0]       command_apply,
  input  logic [1:0]       command_sign_i,
  input  logic [1:0]       command_sign_q,

  // equalizer outputs, flags held from issue to the next issue
  output logic [1:0]       out_valid,
  output logic [11:0]      out_i,
  output logic [11:0]      out_q,
  output logic [1:0]       out_discard,
  output logic [1:0]       out_flush,
  output logic [1:0]       out_last,

  // coefficient readback
  input  logic             coef_rd_valid,
  input  logic             coef_rd_channel,
  input  logic [4:0]       coef_rd_tap,
  output logic             coef_rd_done,
  output logic [31:0]      coef_rd_data
);

  localparam int PAIRS     = TAPS / 2;
  localparam int PAIR_BITS = $clog2(PAIRS);

  localparam int FRAME          = 28;
  localparam int DECISION_LIMIT = 28;
  localparam int WRITE_LIMIT    = 44;

  // --------------------------------------------------------------------------
  // Slot sequencer
  // --------------------------------------------------------------------------

  // The read stage walks the tap pairs of the slot owner from the cycle
  // after its slot start, which is the issue cycle.
  logic                 read_busy;
  logic                 read_channel;
  logic [PAIR_BITS-1:0] read_pair;
  logic                 read_first_pair;
  logic                 read_valid;
  logic                 slot_issued;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_busy    <= 1'b0;
      read_channel <= 1'b0;
      read_pair    <= '0;
    end else if (slot_start0 || slot_start1) begin
      read_busy    <= 1'b1;
      read_channel <= slot_start1;
      read_pair    <= '0;
    end else if (read_busy) begin
      if (read_pair == PAIR_BITS'(PAIRS - 1)) begin
        read_busy <= 1'b0;
      end else begin
        read_pair <= read_pair + 1'b1;
      end
    end
  end

  // The read multiplexers take a one-hot copy of channel and pair, bit
  // c * PAIRS + j. A binary select fans out to every bank and line bit
  // before the first multiplexer level and does not fit beside the
  // gradient adder.
  logic [TAPS-1:0] read_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_select <= '0;
    end else if (slot_start0) begin
      read_select <= TAPS'(1);
    end else if (slot_start1) begin
      read_select <= TAPS'(1) << PAIRS;
    end else begin
      read_select <= (read_select << 1) & ~(TAPS'(1) << PAIRS);
    end
  end

  assign read_first_pair = (read_pair == '0);
  assign read_valid      = read_busy & (read_first_pair ? iss_valid[read_channel] : slot_issued);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_issued <= 1'b0;
    end else if (read_busy && read_first_pair) begin
      slot_issued <= iss_valid[read_channel];
    end
  end

  // --------------------------------------------------------------------------
  // Issue context
  // --------------------------------------------------------------------------
  logic [1:0] context_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      context_first <= '0;
      out_discard   <= '0;
      out_flush     <= '0;
      out_last      <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (iss_valid[c]) begin
          context_first[c] <= iss_first[c];
          out_discard[c]   <= iss_discard[c];
          out_flush[c]     <= iss_flush[c];
          out_last[c]      <= iss_last[c];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Delay lines and coefficient banks
  // --------------------------------------------------------------------------
  logic [1:0][TAPS:0][24:0]   line;
  logic [1:0][TAPS-1:0][31:0] coef;
  logic [1:0][PAIRS-1:0]      write_pair;
  logic [31:0]                write_even;
  logic [31:0]                write_odd;

  for (genvar c = 0; c < 2; c++) begin : g_channel
    brx_delay_line #(
      .TAPS (TAPS)
    ) u_line (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (test_enable),
      .shift       (iss_valid[c]),
      .first       (iss_first[c]),
      .sample      ({iss_q[c], iss_i[c]}),
      .entry       (line[c])
    );

    brx_coef_bank #(
      .TAPS (TAPS)
    ) u_bank (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (test_enable),
      .write_pair  (write_pair[c]),
      .write_even  (write_even),
      .write_odd   (write_odd),
      .coef        (coef[c])
    );
  end

  // --------------------------------------------------------------------------
  // Fetch stage
  // --------------------------------------------------------------------------

  // x[2j+1] and x[2j+2] feed the gradient, so they are fetched one cycle
  // ahead of their read and the gradient adder starts from a flop. Pair 0 is
  // fetched with the slot start, and pair j while pair j-1 is read. Before
  // the line shifts at the end of the issue cycle, x[k] sits in entry k-1.
  // Entries from before a burst start read as 0. For pair 0 that mask is
  // applied in the read stage, because the first flag comes with the issue.
  logic [TAPS-1:0]       fetch_select;
  logic [TAPS-1:0][24:0] fetch_odd;
  logic [TAPS-1:0][24:0] fetch_next;

  assign fetch_select[0]     = slot_start0;
  assign fetch_select[PAIRS] = slot_start1;

  for (genvar c = 0; c < 2; c++) begin : g_fetch
    logic keep_old;

    assign keep_old = ~iss_first[c];

    assign fetch_odd[c*PAIRS]    = line[c][0];
    assign fetch_next[c*PAIRS]   = line[c][1];
    assign fetch_odd[c*PAIRS+1]  = line[c][2] & {keep_old, 24'hff_ffff};
    assign fetch_next[c*PAIRS+1] = line[c][3] & {keep_old, 24'hff_ffff};

    for (genvar j = 1; j < PAIRS; j++) begin : g_select
      assign fetch_select[c*PAIRS+j] = read_select[c*PAIRS+j-1];
    end

    for (genvar j = 2; j < PAIRS; j++) begin : g_pair
      assign fetch_odd[c*PAIRS+j]  = line[c][2*j+1];
      assign fetch_next[c*PAIRS+j] = line[c][2*j+2];
    end
  end

  // and-or multiplexers, one reduction per bit so that the or is a tree
  logic [24:0] fetch_odd_entry;
  logic [24:0] fetch_next_entry;

  for (genvar b = 0; b < 25; b++) begin : g_fetch_bit
    logic [TAPS-1:0] odd_column;
    logic [TAPS-1:0] next_column;

    for (genvar k = 0; k < TAPS; k++) begin : g_tap
      assign odd_column[k]  = fetch_odd[k][b];
      assign next_column[k] = fetch_next[k][b];
    end

    assign fetch_odd_entry[b]  = |(odd_column  & fetch_select);
    assign fetch_next_entry[b] = |(next_column & fetch_select);
  end

  logic [23:0] fetched_odd;
  logic [23:0] fetched_next;

  always_ff @(posedge clk) begin
    fetched_odd  <= fetch_odd_entry[24]  ? fetch_odd_entry[23:0]  : '0;
    fetched_next <= fetch_next_entry[24] ? fetch_next_entry[23:0] : '0;
  end

  // --------------------------------------------------------------------------
  // Read stage
  // --------------------------------------------------------------------------

  // x[2j] and the two coefficients. The first pair is read in the issue
  // cycle itself, so x[0] comes straight from staging.
  logic [TAPS-1:0][24:0] source_even;
  logic [TAPS-1:0][31:0] source_even_coef;
  logic [TAPS-1:0][31:0] source_odd_coef;

  for (genvar c = 0; c < 2; c++) begin : g_source
    assign source_even[c*PAIRS] = {1'b1, iss_q[c], iss_i[c]};

    for (genvar j = 1; j < PAIRS; j++) begin : g_pair
      assign source_even[c*PAIRS+j] = line[c][2*j];
    end

    for (genvar j = 0; j < PAIRS; j++) begin : g_coef
      assign source_even_coef[c*PAIRS+j] = coef[c][2*j];
      assign source_odd_coef[c*PAIRS+j]  = coef[c][2*j+1];
    end
  end

  logic [24:0] entry_even;
  logic [31:0] read_even_coef;
  logic [31:0] read_odd_coef;

  for (genvar b = 0; b < 25; b++) begin : g_sample_bit
    logic [TAPS-1:0] even_column;

    for (genvar k = 0; k < TAPS; k++) begin : g_tap
      assign even_column[k] = source_even[k][b];
    end

    assign entry_even[b] = |(even_column & read_select);
  end

  for (genvar b = 0; b < 32; b++) begin : g_coef_bit
    logic [TAPS-1:0] even_column;
    logic [TAPS-1:0] odd_column;

    for (genvar k = 0; k < TAPS; k++) begin : g_tap
      assign even_column[k] = source_even_coef[k][b];
      assign odd_column[k]  = source_odd_coef[k][b];
    end

    assign read_even_coef[b] = |(even_column & read_select);
    assign read_odd_coef[b]  = |(odd_column  & read_select);
  end

  logic        keep_fetched;
  logic [23:0] sample_even;
  logic [23:0] sample_odd;
  logic [23:0] sample_next;

  assign keep_fetched = ~(read_first_pair & iss_first[read_channel]);

  assign sample_even = entry_even[24] ? entry_even[23:0] : '0;
  assign sample_odd  = fetched_odd  & {24{keep_fetched}};
  assign sample_next = fetched_next & {24{keep_fetched}};

  // --------------------------------------------------------------------------
  // Update stage control
  // --------------------------------------------------------------------------
  logic                 update_valid;
  logic                 update_channel;
  logic [PAIR_BITS-1:0] update_pair;
  logic                 update_first;
  logic                 update_apply;
  logic                 update_write;
  logic [4:0]           update_tap;
  logic                 update_main_even;
  logic                 update_main_odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    update_channel <= read_channel;
    update_pair    <= read_pair;
  end

  // a burst start drops the update pending from the previous burst
  assign update_first = context_first[update_channel];
  assign update_apply = command_apply[update_channel] & ~update_first;
  assign update_write = update_valid & (update_first | update_apply);

  assign update_tap       = 5'({update_pair, 1'b0});
  assign update_main_even = (update_tap == 5'(main_tap[update_channel]));
  assign update_main_odd  = ((update_tap | 5'd1) == 5'(main_tap[update_channel]));

  // --------------------------------------------------------------------------
  // MAC lanes
  // --------------------------------------------------------------------------
  logic                 multiply_valid;
  logic                 multiply_write;
  logic                 multiply_channel;
  logic [PAIR_BITS-1:0] multiply_pair;
  logic                 multiply_first_pair;
  logic                 multiply_last_pair;
  logic                 combine_valid;
  logic                 combine_channel;
  logic                 combine_first_pair;
  logic                 combine_last_pair;
  logic                 accumulate_valid;
  logic                 accumulate_channel;
  logic                 accumulate_first_pair;
  logic                 accumulate_last_pair;
  logic signed [31:0]   lane0_acc_i;
  logic signed [31:0]   lane0_acc_q;
  logic signed [31:0]   lane1_acc_i;
  logic signed [31:0]   lane1_acc_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_valid   <= 1'b0;
      multiply_write   <= 1'b0;
      combine_valid    <= 1'b0;
      accumulate_valid <= 1'b0;
    end else begin
      multiply_valid   <= update_valid;
      multiply_write   <= update_write;
      combine_valid    <= multiply_valid;
      accumulate_valid <= combine_valid;
    end
  end

  always_ff @(posedge clk) begin
    multiply_channel      <= update_channel;
    multiply_pair         <= update_pair;
    multiply_first_pair   <= (update_pair == '0);
    multiply_last_pair    <= (update_pair == PAIR_BITS'(PAIRS - 1));
    combine_channel       <= multiply_channel;
    combine_first_pair    <= multiply_first_pair;
    combine_last_pair     <= multiply_last_pair;
    accumulate_channel    <= combine_channel;
    accumulate_first_pair <= combine_first_pair;
    accumulate_last_pair  <= combine_last_pair;
  end

  // The banks take the updated pair from the multiplier input registers one
  // cycle after the update, so the update stage drives only those registers
  // and not every bank flop of its lane.
  for (genvar c = 0; c < 2; c++) begin : g_write
    for (genvar j = 0; j < PAIRS; j++) begin : g_pair
      assign write_pair[c][j] = multiply_write & (multiply_channel == 1'(c)) & (multiply_pair == PAIR_BITS'(j));
    end
  end

  brx_mac_lane u_lane0 (
    .clk              (clk),
    .read_coef        (read_even_coef),
    .read_sample      (sample_even),
    .update_sample    (sample_odd),
    .sign_i           (command_sign_i[read_channel]),
    .sign_q           (command_sign_q[read_channel]),
    .update_first     (update_first),
    .update_main      (update_main_even),
    .update_apply     (update_apply),
    .read_step        (step[read_channel]),
    .write_coef       (write_even),
    .accumulate_clear (accumulate_first_pair),
    .acc_i            (lane0_acc_i),
    .acc_q            (lane0_acc_q)
  );

  brx_mac_lane u_lane1 (
    .clk              (clk),
    .read_coef        (read_odd_coef),
    .read_sample      (sample_odd),
    .update_sample    (sample_next),
    .sign_i           (command_sign_i[read_channel]),
    .sign_q           (command_sign_q[read_channel]),
    .update_first     (update_first),
    .update_main      (update_main_odd),
    .update_apply     (update_apply),
    .read_step        (step[read_channel]),
    .write_coef       (write_odd),
    .accumulate_clear (accumulate_first_pair),
    .acc_i            (lane1_acc_i),
    .acc_q            (lane1_acc_q)
  );

  // --------------------------------------------------------------------------
  // Lane sum, rounding and saturation
  // --------------------------------------------------------------------------
  logic               sum_valid;
  logic               sum_channel;
  logic               round_valid;
  logic               round_channel;
  logic signed [32:0] total_i;
  logic signed [32:0] total_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid   <= 1'b0;
      round_valid <= 1'b0;
    end else begin
      sum_valid   <= accumulate_valid & accumulate_last_pair;
      round_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_channel   <= accumulate_channel;
    round_channel <= sum_channel;
    total_i       <= 33'(lane0_acc_i) + 33'(lane1_acc_i);
    total_q       <= 33'(lane0_acc_q) + 33'(lane1_acc_q);
  end

  function automatic logic [11:0] round_sat12(input logic signed [32:0] value);
    logic signed [32:0] rounded;
    rounded = (value + 33'sd8192) >>> 14;
    if (rounded > 33'sd2047) begin
      return 12'h7ff;
    end
    if (rounded < -33'sd2048) begin
      return 12'h800;
    end
    return rounded[11:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= '0;
    end else begin
      out_valid[0] <= round_valid & ~round_channel;
      out_valid[1] <= round_valid & round_channel;
    end
  end

  always_ff @(posedge clk) begin
    out_i <= round_sat12(total_i);
    out_q <= round_sat12(total_q);
  end

  // --------------------------------------------------------------------------
  // Coefficient readback
  // --------------------------------------------------------------------------

  // A request waits while its channel's bank is written, so the value read
  // is never one that a write in the same cycle replaces.
  logic       request_pending;
  logic       request_channel;
  logic [4:0] request_tap;
  logic       request_blocked;
  logic       request_take;

  assign request_blocked = |write_pair[request_channel];
  assign request_take    = request_pending & ~request_blocked;

  // The read takes two cycles. In the take cycle, which no write to the
  // channel's bank shares, each group of four taps gives up the tap that
  // the channel and the low two tap bits select, and the group registers
  // hold those words. The next cycle picks one group. The selects fan out
  // to every coefficient bit of both banks, so they are decoded into a
  // one-hot register when the request arrives: a one-cycle select missed
  // setup by 0.94 ns at the slow corner on the first routed database, and
  // the encoded two-cycle select by 0.51 ns on the second.
  localparam int GROUPS = (TAPS + 3) / 4;

  logic [7:0]           request_select;
  logic [2*TAPS*32-1:0] coef_word;
  logic [GROUPS*32-1:0] group_word;
  logic [GROUPS*32-1:0] group_held;
  logic                 group_valid;
  logic [2:0]           group_index;
  logic [31:0]          read_word;

  assign coef_word = coef;

  always_comb begin
    group_word = '0;
    for (int c = 0; c < 2; c++) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        if (request_select[c*4 + tap % 4]) begin
          group_word[(tap / 4)*32 +: 32] = group_word[(tap / 4)*32 +: 32] | coef_word[(c*TAPS + tap)*32 +: 32];
        end
      end
    end
  end

  always_comb begin
    read_word = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (group_index == 3'(g)) begin
        read_word = group_held[g*32 +: 32];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_take) begin
      group_held <= group_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_pending <= 1'b0;
      request_channel <= 1'b0;
      request_tap     <= '0;
      request_select  <= '0;
      group_valid     <= 1'b0;
      group_index     <= '0;
      coef_rd_done    <= 1'b0;
      coef_rd_data    <= '0;
    end else begin
      group_valid  <= request_take;
      coef_rd_done <= group_valid;
      if (coef_rd_valid) begin
        request_pending <= 1'b1;
        request_channel <= coef_rd_channel;
        request_tap     <= coef_rd_tap;
        request_select  <= 8'(1) << {coef_rd_channel, coef_rd_tap[1:0]};
      end else if (request_take) begin
        request_pending <= 1'b0;
      end
      if (request_take) begin
        group_index <= request_tap[4:2];
      end
      if (group_valid) begin
        coef_rd_data <= read_word;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Latency checks
  // --------------------------------------------------------------------------

  // Ages count cycles from the issue cycle s. A decision registered at
  // s + DECISION_LIMIT is seen here one cycle later. The previous issue lies
  // at least one frame back, so a write registered by s + WRITE_LIMIT - FRAME
  // meets the write limit of the decision that gates it.
  for (genvar c = 0; c < 2; c++) begin : g_check
    logic [5:0] issue_age;
    logic       decision_pending;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        issue_age        <= '1;
        decision_pending <= 1'b0;
      end else begin
        if (iss_valid[c]) begin
          issue_age <= 6'd1;
        end else if (issue_age != '1) begin
          issue_age <= issue_age + 6'd1;
        end
        if (iss_valid[c]) begin
          decision_pending <= 1'b1;
        end else if (command_valid[c]) begin
          decision_pending <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (iss_valid[c]) begin
        assert (read_busy && read_first_pair && read_channel == 1'(c))
          else $error("brx_equalizer: channel %0d issue outside its slot start", c);
      end
      if (command_valid[c]) begin
        assert (decision_pending)
          else $error("brx_equalizer: channel %0d decision without an issue", c);
      end
      if (decision_pending && !command_valid[c]) begin
        assert (issue_age <= 6'(DECISION_LIMIT))
          else $error("brx_equalizer: channel %0d freeze decision later than s+%0d", c, DECISION_LIMIT);
      end
      if (|write_pair[c]) begin
        assert (issue_age <= 6'(WRITE_LIMIT - FRAME))
          else $error("brx_equalizer: channel %0d coefficient write later than s+%0d", c, WRITE_LIMIT);
      end
    end
  end

endmodule
