// ============================================================================
// brx_staging.sv
// Sample skid buffer, burst control and snapshot
// ============================================================================

module brx_staging (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        slot_start,

  // sample stream
  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic [11:0] smp_i,
  input  logic [11:0] smp_q,
  input  logic        smp_start,
  input  logic        smp_end,
  input  logic [3:0]  smp_profile,

  input  logic [23:0] timestamp,

  // live channel configuration
  input  logic [2:0]  cfg_main_tap,
  input  logic [3:0]  cfg_step,
  input  logic [3:0]  cfg_shift_p,
  input  logic [3:0]  cfg_shift_v,
  input  logic        cfg_enable_p,
  input  logic        cfg_enable_v,
  input  logic [7:0]  cfg_lead,
  input  logic [7:0]  cfg_trail,
  input  logic [7:0]  cfg_thr_p,
  input  logic [7:0]  cfg_thr_v,
  input  logic [15:0] cfg_init_p,
  input  logic [15:0] cfg_init_v,

  // profile table lookup
  output logic [3:0]  prof_index,
  input  logic [2:0]  prof_modulation,
  input  logic [7:0]  prof_cw_length,

  // issue strobe
  output logic        iss_valid,
  output logic [11:0] iss_i,
  output logic [11:0] iss_q,
  output logic        iss_first,
  output logic        iss_discard,
  output logic        iss_flush,
  output logic        iss_last,

  // burst snapshot
  output logic [2:0]  brst_main_tap,
  output logic [3:0]  brst_step,
  output logic [3:0]  brst_shift_p,
  output logic [3:0]  brst_shift_v,
  output logic        brst_enable_p,
  output logic        brst_enable_v,
  output logic [7:0]  brst_lead,
  output logic [7:0]  brst_trail,
  output logic [7:0]  brst_thr_p,
  output logic [7:0]  brst_thr_v,
  output logic [15:0] brst_init_p,
  output logic [15:0] brst_init_v,
  output logic [2:0]  brst_modulation,
  output logic [7:0]  brst_cw_length,
  output logic [23:0] brst_timestamp
);

  typedef struct packed {
    logic [3:0]  profile;
    logic        end_flag;
    logic        start_flag;
    logic [11:0] q;
    logic [11:0] i;
  } sample_t;

  typedef enum logic [1:0] {
    IDLE,
    OPEN,
    FLUSH
  } burst_state_t;

  // ==========================================================================
  // Skid buffer
  // ==========================================================================

  sample_t      incoming;
  sample_t      head;
  sample_t      tail;
  logic [1:0]   count;
  logic         push;
  logic         pop;
  logic         head_valid;

  assign incoming.profile    = smp_profile;
  assign incoming.end_flag   = smp_end;
  assign incoming.start_flag = smp_start;
  assign incoming.q          = smp_q;
  assign incoming.i          = smp_i;

  assign push       = smp_valid & smp_ready;
  assign head_valid = count != 2'd0;
  assign prof_index = head.profile;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 2'd0;
    end else begin
      count <= count + {1'b0, push} - {1'b0, pop};
    end
  end

  // Ready is a flop so that it is low during reset and meets the port budget.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_ready <= 1'b0;
    end else begin
      smp_ready <= (count + {1'b0, push} - {1'b0, pop}) != 2'd2;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
    end else begin
      if (pop && count == 2'd2) begin
        head <= tail;
      end else if (push && (count == 2'd0 || pop)) begin
        head <= incoming;
      end

      if (push && count == 2'd1 && !pop) begin
        tail <= incoming;
      end
    end
  end

  // ==========================================================================
  // Burst control
  // ==========================================================================

  burst_state_t state;
  logic [2:0]   issue_count;
  logic [2:0]   flush_left;
  logic         begin_burst;
  logic         issue_sample;
  logic         issue_flush;
  logic         issue;
  logic         drop_sample;
  logic [2:0]   main_tap;
  logic [2:0]   position;

  // burst start is sampled only when idle, so a start inside a burst is ignored
  assign begin_burst  = slot_start & head_valid & head.start_flag & (state == IDLE);
  assign issue_sample = begin_burst | (slot_start & head_valid & (state == OPEN));
  assign issue_flush  = slot_start & (state == FLUSH);
  assign issue        = issue_sample | issue_flush;
  assign drop_sample  = head_valid & ~head.start_flag & (state == IDLE);
  assign pop          = issue_sample | drop_sample;

  // The first issue loads the snapshot, so it uses the live main tap.
  assign main_tap = (state == IDLE) ? cfg_main_tap : brst_main_tap;
  assign position = (state == IDLE) ? 3'd0 : issue_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else if (issue_sample && head.end_flag && main_tap == 3'd0) begin
      state <= IDLE;
    end else if (issue_sample && head.end_flag) begin
      state <= FLUSH;
    end else if (issue_sample) begin
      state <= OPEN;
    end else if (issue_flush && flush_left == 3'd1) begin
      state <= IDLE;
    end
  end

  // issue count saturates at 7, the largest main tap
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_count <= 3'd0;
    end else if (issue) begin
      issue_count <= (position == 3'd7) ? 3'd7 : position + 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_left <= 3'd0;
    end else if (issue_sample && head.end_flag) begin
      flush_left <= main_tap;
    end else if (issue_flush) begin
      flush_left <= flush_left - 3'd1;
    end
  end

  // ==========================================================================
  // Issue strobe
  // ==========================================================================

  // The strobe fields fall back to zero in the cycle after an issue, and an
  // issue needs slot_start. The gate therefore opens on slot_start and on
  // iss_valid, and holding is the same as loading zero in every other cycle.
  // Every gate in this unit also opens on ~rst_n, so that a simulation that
  // starts with reset already low still clocks in the reset values.
  logic issue_clk;

  brx_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (slot_start | iss_valid | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk or negedge rst_n) begin
    if (!rst_n) begin
      iss_valid   <= 1'b0;
      iss_i       <= 12'd0;
      iss_q       <= 12'd0;
      iss_first   <= 1'b0;
      iss_discard <= 1'b0;
      iss_flush   <= 1'b0;
      iss_last    <= 1'b0;
    end else begin
      iss_valid   <= issue;
      iss_i       <= issue_sample ? head.i : 12'd0;
      iss_q       <= issue_sample ? head.q : 12'd0;
      iss_first   <= begin_burst;
      iss_discard <= issue & (position < main_tap);
      iss_flush   <= issue_flush;
      iss_last    <= (issue_sample & head.end_flag & (main_tap == 3'd0))
                   | (issue_flush & (flush_left == 3'd1));
    end
  end

  // ==========================================================================
  // Burst snapshot
  // ==========================================================================

  logic snapshot_clk;
  logic timestamp_clk;

  brx_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (begin_burst | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk or negedge rst_n) begin
    if (!rst_n) begin
      brst_main_tap   <= 3'd0;
      brst_step       <= 4'd0;
      brst_shift_p    <= 4'd0;
      brst_shift_v    <= 4'd0;
      brst_enable_p   <= 1'b0;
      brst_enable_v   <= 1'b0;
      brst_lead       <= 8'd0;
      brst_trail      <= 8'd0;
      brst_thr_p      <= 8'd0;
      brst_thr_v      <= 8'd0;
      brst_init_p     <= 16'd0;
      brst_init_v     <= 16'd0;
      brst_modulation <= 3'd0;
      brst_cw_length  <= 8'd0;
    end else begin
      brst_main_tap   <= cfg_main_tap;
      brst_step       <= cfg_step;
      brst_shift_p    <= cfg_shift_p;
      brst_shift_v    <= cfg_shift_v;
      brst_enable_p   <= cfg_enable_p;
      brst_enable_v   <= cfg_enable_v;
      brst_lead       <= cfg_lead;
      brst_trail      <= cfg_trail;
      brst_thr_p      <= cfg_thr_p;
      brst_thr_v      <= cfg_thr_v;
      brst_init_p     <= cfg_init_p;
      brst_init_v     <= cfg_init_v;
      brst_modulation <= prof_modulation;
      brst_cw_length  <= prof_cw_length;
    end
  end

  // The burst timestamp is the value in the issue cycle itself, one cycle
  // after the rest of the snapshot. Its only reader is the symbol store.
  brx_clock_gate u_timestamp_gate (
    .clk         (clk),
    .enable      ((iss_valid & iss_first) | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (timestamp_clk)
  );

  always_ff @(posedge timestamp_clk or negedge rst_n) begin
    if (!rst_n) begin
      brst_timestamp <= 24'd0;
    end else begin
      brst_timestamp <= timestamp;
    end
  end

endmodule
