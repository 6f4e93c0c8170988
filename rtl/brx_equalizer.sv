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

  // The read multiplexers take one-hot pair selects, bit j for pair j. Each
  // bank has its own copy for each multiplexer (even coefficient, odd
  // coefficient, sample, fetch), so a select drives only the gates beside
  // its bank and only the selected words travel to the lanes. The synthesis
  // script marks the copies keep, or they would be merged into one. Shared
  // selects missed setup by 0.71 ns at the slow corner on the third routed
  // database.
  localparam int COPIES      = 3;
  localparam int EVEN_COPY   = 0;
  localparam int ODD_COPY    = 1;
  localparam int SAMPLE_COPY = 2;

  logic [1:0] slot_start;
  logic [1:0] slot_stop;

  assign slot_start = {slot_start1 & ~slot_start0, slot_start0};
  assign slot_stop  = {slot_start0, slot_start1};

  logic [1:0][COPIES-1:0][PAIRS-1:0] pair_select;
  logic [1:0][PAIRS-2:0]             fetch_pair_select;

  for (genvar c = 0; c < 2; c++) begin : g_select
    for (genvar m = 0; m < COPIES; m++) begin : g_copy
      logic [PAIRS-1:0] select;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          select <= '0;
        end else if (slot_start[c]) begin
          select <= PAIRS'(1);
        end else if (slot_stop[c]) begin
          select <= '0;
        end else begin
          select <= select << 1;
        end
      end

      assign pair_select[c][m] = select;
    end

    logic [PAIRS-2:0] fetch_select;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fetch_select <= '0;
      end else if (slot_start[c]) begin
        fetch_select <= (PAIRS-1)'(1);
      end else if (slot_stop[c]) begin
        fetch_select <= '0;
      end else begin
        fetch_select <= fetch_select << 1;
      end
    end

    assign fetch_pair_select[c] = fetch_select;
  end

  assign read_first_pair = (read_pair == '0);
  assign read_valid      = read_busy & (read_first_pair ? iss_valid[read_channel] : slot_issued);

  // Each lane reads the slot owner's error signs, step size and fetch mask
  // through its own copies of read_channel and of the first-pair flag, so
  // that these selects stay beside the lane. Shared, they ran about 900 um
  // from the sequencer to lane 0's gradient adder, and global routing of the
  // netlist with the kept accumulator adders read -0.44 ns at the slow
  // corner on lane 0's step_q_reg (read_channel through the fetch mask). The
  // synthesis script marks the copies keep. They equal read_channel and
  // read_first_pair from the first slot start on; before it the read stage
  // is idle, so they need no reset.
  logic lane0_channel;
  logic lane1_channel;
  logic lane0_first;
  logic lane1_first;

  always_ff @(posedge clk) begin
    if (slot_start0 || slot_start1) begin
      lane0_channel <= slot_start1;
      lane1_channel <= slot_start1;
      lane0_first   <= 1'b1;
      lane1_first   <= 1'b1;
    end else if (read_busy && read_pair != PAIR_BITS'(PAIRS - 1)) begin
      lane0_first   <= 1'b0;
      lane1_first   <= 1'b0;
    end
  end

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

  // The gate stays open during reset, so that a reset already low at the
  // start of simulation still clears these flops.
  for (genvar c = 0; c < 2; c++) begin : g_context
    logic context_clk;

    brx_clock_gate u_context_gate (
      .clk         (clk),
      .enable      (iss_valid[c] | ~rst_n),
      .test_enable (test_enable),
      .gated_clk   (context_clk)
    );

    always_ff @(posedge context_clk or negedge rst_n) begin
      if (!rst_n) begin
        context_first[c] <= 1'b0;
        out_discard[c]   <= 1'b0;
        out_flush[c]     <= 1'b0;
        out_last[c]      <= 1'b0;
      end else begin
        context_first[c] <= iss_first[c];
        out_discard[c]   <= iss_discard[c];
        out_flush[c]     <= iss_flush[c];
        out_last[c]      <= iss_last[c];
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
  logic [1:0][PAIRS-1:0]       fetch_select;
  logic [1:0][PAIRS-1:0][24:0] fetch_odd;
  logic [1:0][PAIRS-1:0][24:0] fetch_next;

  for (genvar c = 0; c < 2; c++) begin : g_fetch
    logic keep_old;

    assign keep_old = ~iss_first[c];

    assign fetch_select[c] = {fetch_pair_select[c], (c == 0) ? slot_start0 : slot_start1};

    assign fetch_odd[c][0]  = line[c][0];
    assign fetch_next[c][0] = line[c][1];
    assign fetch_odd[c][1]  = line[c][2] & {keep_old, 24'hff_ffff};
    assign fetch_next[c][1] = line[c][3] & {keep_old, 24'hff_ffff};

    for (genvar j = 2; j < PAIRS; j++) begin : g_pair
      assign fetch_odd[c][j]  = line[c][2*j+1];
      assign fetch_next[c][j] = line[c][2*j+2];
    end
  end

  // and-or multiplexers beside each bank, one reduction per bit so that the
  // or is a tree, and the two banks' words or-ed at the lanes
  logic [1:0][24:0] bank_fetch_odd;
  logic [1:0][24:0] bank_fetch_next;
  logic [24:0]      fetch_odd_entry;
  logic [24:0]      fetch_next_entry;

  for (genvar c = 0; c < 2; c++) begin : g_fetch_bank
    for (genvar b = 0; b < 25; b++) begin : g_bit
      logic [PAIRS-1:0] odd_column;
      logic [PAIRS-1:0] next_column;

      for (genvar j = 0; j < PAIRS; j++) begin : g_pair
        assign odd_column[j]  = fetch_odd[c][j][b];
        assign next_column[j] = fetch_next[c][j][b];
      end

      assign bank_fetch_odd[c][b]  = |(odd_column  & fetch_select[c]);
      assign bank_fetch_next[c][b] = |(next_column & fetch_select[c]);
    end
  end

  assign fetch_odd_entry  = bank_fetch_odd[0]  | bank_fetch_odd[1];
  assign fetch_next_entry = bank_fetch_next[0] | bank_fetch_next[1];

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
  logic [1:0][PAIRS-1:0][24:0] source_even;
  logic [1:0][24:0]            bank_even;
  logic [1:0][31:0]            bank_even_coef;
  logic [1:0][31:0]            bank_odd_coef;

  for (genvar c = 0; c < 2; c++) begin : g_source
    assign source_even[c][0] = {1'b1, iss_q[c], iss_i[c]};

    for (genvar j = 1; j < PAIRS; j++) begin : g_pair
      assign source_even[c][j] = line[c][2*j];
    end

    for (genvar b = 0; b < 25; b++) begin : g_sample_bit
      logic [PAIRS-1:0] even_column;

      for (genvar j = 0; j < PAIRS; j++) begin : g_pair
        assign even_column[j] = source_even[c][j][b];
      end

      assign bank_even[c][b] = |(even_column & pair_select[c][SAMPLE_COPY]);
    end

    for (genvar b = 0; b < 32; b++) begin : g_coef_bit
      logic [PAIRS-1:0] even_column;
      logic [PAIRS-1:0] odd_column;

      for (genvar j = 0; j < PAIRS; j++) begin : g_pair
        assign even_column[j] = coef[c][2*j][b];
        assign odd_column[j]  = coef[c][2*j+1][b];
      end

      assign bank_even_coef[c][b] = |(even_column & pair_select[c][EVEN_COPY]);
      assign bank_odd_coef[c][b]  = |(odd_column  & pair_select[c][ODD_COPY]);
    end
  end

  logic [24:0] entry_even;
  logic [31:0] read_even_coef;
  logic [31:0] read_odd_coef;

  assign entry_even     = bank_even[0]      | bank_even[1];
  assign read_even_coef = bank_even_coef[0] | bank_even_coef[1];
  assign read_odd_coef  = bank_odd_coef[0]  | bank_odd_coef[1];

  // The fetched samples are masked on the first pair of an issue that
  // starts a burst, through each lane's own copies of the selects. Lane 1
  // registers its masked read sample; each lane takes its update sample
  // unmasked with the mask beside it, and applies the mask to the step
  // register (see brx_mac_lane), which gives the same values.
  logic        lane0_keep;
  logic        lane1_keep;
  logic [23:0] sample_even;
  logic [23:0] lane1_sample_odd;

  assign lane0_keep = ~(lane0_first & iss_first[lane0_channel]);
  assign lane1_keep = ~(lane1_first & iss_first[lane1_channel]);

  assign sample_even      = entry_even[24] ? entry_even[23:0] : '0;
  assign lane1_sample_odd = fetched_odd & {24{lane1_keep}};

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
    .update_sample    (fetched_odd),
    .update_keep      (lane0_keep),
    .sign_i           (command_sign_i[lane0_channel]),
    .sign_q           (command_sign_q[lane0_channel]),
    .update_first     (update_first),
    .update_main      (update_main_even),
    .update_apply     (update_apply),
    .read_step        (step[lane0_channel]),
    .write_coef       (write_even),
    .accumulate_clear (accumulate_first_pair),
    .acc_i            (lane0_acc_i),
    .acc_q            (lane0_acc_q)
  );

  brx_mac_lane u_lane1 (
    .clk              (clk),
    .read_coef        (read_odd_coef),
    .read_sample      (lane1_sample_odd),
    .update_sample    (fetched_next),
    .update_keep      (lane1_keep),
    .sign_i           (command_sign_i[lane1_channel]),
    .sign_q           (command_sign_q[lane1_channel]),
    .update_first     (update_first),
    .update_main      (update_main_odd),
    .update_apply     (update_apply),
    .read_step        (step[lane1_channel]),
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
  // the low two tap bits select, and the group registers hold those words.
  // The next cycle picks one group. Each bank group has its own one-hot tap
  // select, loaded when the request arrives, and each half of the group
  // pick its own one-hot copy, so no select net leaves its bank or half. The
  // synthesis script marks the copies keep, as for the pair selects. Shared
  // selects missed setup by 0.69 ns at the slow corner on the third routed
  // database.
  localparam int GROUPS = (TAPS + 3) / 4;

  logic [1:0][GROUPS-1:0][3:0] request_select;
  logic [1:0][GROUPS-1:0]      group_pick;

  logic [1:0][GROUPS-1:0][31:0] bank_group;
  logic [GROUPS-1:0][31:0]      group_word;
  logic [GROUPS-1:0][31:0]      group_held;
  logic                         group_valid;
  logic [31:0]                  read_word;

  for (genvar c = 0; c < 2; c++) begin : g_readback_bank
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      for (genvar b = 0; b < 32; b++) begin : g_bit
        logic [3:0] tap_column;

        for (genvar k = 0; k < 4; k++) begin : g_tap
          if (4*g + k < TAPS) begin : g_used
            assign tap_column[k] = coef[c][4*g+k][b];
          end else begin : g_unused
            assign tap_column[k] = 1'b0;
          end
        end

        assign bank_group[c][g][b] = |(tap_column & request_select[c][g]);
      end
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group_word
    assign group_word[g] = bank_group[0][g] | bank_group[1][g];
  end

  for (genvar b = 0; b < 32; b++) begin : g_read_bit
    logic [GROUPS-1:0] group_column;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      assign group_column[g] = group_held[g][b];
    end

    assign read_word[b] = |(group_column & group_pick[b / 16]);
  end

  // request capture
  logic request_clk;

  brx_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (coef_rd_valid | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_channel <= 1'b0;
      request_tap     <= '0;
      request_select  <= '0;
    end else begin
      request_channel <= coef_rd_channel;
      request_tap     <= coef_rd_tap;
      for (int g = 0; g < GROUPS; g++) begin
        request_select[0][g] <= coef_rd_channel ? 4'd0 : 4'(1) << coef_rd_tap[1:0];
        request_select[1][g] <= coef_rd_channel ? 4'(1) << coef_rd_tap[1:0] : 4'd0;
      end
    end
  end

  // Group words and pick load on request_take, which passes through the
  // write decode and is too deep for a gate enable. Their gate opens while
  // a request is pending and request_take stays on the hold multiplexers.
  logic group_clk;

  brx_clock_gate u_group_gate (
    .clk         (clk),
    .enable      (request_pending | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge group_clk) begin
    if (request_take) begin
      group_held <= group_word;
    end
  end

  always_ff @(posedge group_clk or negedge rst_n) begin
    if (!rst_n) begin
      group_pick <= '0;
    end else if (request_take) begin
      for (int h = 0; h < 2; h++) begin
        group_pick[h] <= GROUPS'(1) << request_tap[4:2];
      end
    end
  end

  // readback data
  logic data_clk;

  brx_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (group_valid | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_rd_data <= '0;
    end else begin
      coef_rd_data <= read_word;
    end
  end

  // request state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_pending <= 1'b0;
      group_valid     <= 1'b0;
      coef_rd_done    <= 1'b0;
    end else begin
      group_valid  <= request_take;
      coef_rd_done <= group_valid;
      if (coef_rd_valid) begin
        request_pending <= 1'b1;
      end else if (request_take) begin
        request_pending <= 1'b0;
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
