// ============================================================================
// glaze_brx_tb.sv
// Self-checking top-level testbench against the model
// ============================================================================

`timescale 1ns/1ps

module glaze_brx_tb;

  // --------------------------------------------------------------------------
  // Limits and constants
  // --------------------------------------------------------------------------

  localparam int MAX_RECORDS = 8192;
  localparam int MAX_BURSTS  = 256;
  localparam int MAX_BYTES   = 8192;
  localparam int MAX_OPS     = 512;
  localparam int MAX_COEF    = 8192;

  localparam real CFG_HALF_NS  = 10.0;
  localparam real CFG_PHASE_NS = 3.137;
  localparam int  SYMBOL       = 28;
  localparam int  TS_STEP      = 50;
  localparam int  ERROR_PRINTS = 40;

  // op kinds and triggers, as written by the case generator
  localparam int OP_DELAY       = 0;
  localparam int OP_WRITE       = 1;
  localparam int OP_READ        = 2;
  localparam int OP_COEF        = 3;
  localparam int OP_LOOSE_WRITE = 4;
  localparam int OP_LOOSE_READ  = 5;
  localparam int OP_VERIFY      = 7;
  localparam int OP_HOP         = 9;
  localparam int OP_RESET       = 10;
  localparam int OP_READY       = 11;

  localparam int TRIG_PREV   = 0;
  localparam int TRIG_SAMPLE = 1;
  localparam int TRIG_DONE   = 2;

  localparam int RESET_RX   = 1;
  localparam int RESET_CFG  = 2;
  localparam int RESET_TEST = 3;

  localparam int OUTCOME_OK    = 0;
  localparam int OUTCOME_ERROR = 1;
  localparam int OUTCOME_NONE  = 2;

  // --------------------------------------------------------------------------
  // Design ports
  // --------------------------------------------------------------------------

  logic        rx_clk;
  logic        cfg_clk;
  logic        rx_rst_n;
  logic        cfg_rst_n;
  logic        test_mode;
  logic [7:0]  scan_out;

  logic        smp_valid [2];
  logic        smp_ready [2];
  logic [11:0] smp_i [2];
  logic [11:0] smp_q [2];
  logic        smp_start [2];
  logic        smp_end [2];
  logic [3:0]  smp_profile [2];

  logic        byte_valid [2];
  logic        byte_ready [2];
  logic [7:0]  byte_data [2];
  logic        byte_erasure [2];
  logic        byte_cw_start [2];
  logic        byte_cw_end [2];
  logic [23:0] byte_timestamp [2];

  logic        w_req_valid;
  logic        w_req_write;
  logic [2:0]  w_req_hop;
  logic [7:0]  w_req_addr;
  logic [31:0] w_req_wdata;
  logic        w_rsp_valid;
  logic        w_rsp_error;
  logic [31:0] w_rsp_rdata;
  logic        e_req_valid;
  logic        e_req_write;
  logic [2:0]  e_req_hop;
  logic [7:0]  e_req_addr;
  logic [31:0] e_req_wdata;
  logic        e_rsp_valid;
  logic        e_rsp_error;
  logic [31:0] e_rsp_rdata;
  logic [23:0] w_ts;
  logic [23:0] e_ts;

  glaze_brx dut (
    .rx_clk          (rx_clk),
    .cfg_clk         (cfg_clk),
    .rx_rst_n        (rx_rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .scan_en         (1'b0),
    .test_mode       (test_mode),
    .scan_in         (8'd0),
    .scan_out        (scan_out),
    .smp0_valid      (smp_valid[0]),
    .smp0_ready      (smp_ready[0]),
    .smp0_i          (smp_i[0]),
    .smp0_q          (smp_q[0]),
    .smp0_start      (smp_start[0]),
    .smp0_end        (smp_end[0]),
    .smp0_profile    (smp_profile[0]),
    .smp1_valid      (smp_valid[1]),
    .smp1_ready      (smp_ready[1]),
    .smp1_i          (smp_i[1]),
    .smp1_q          (smp_q[1]),
    .smp1_start      (smp_start[1]),
    .smp1_end        (smp_end[1]),
    .smp1_profile    (smp_profile[1]),
    .byte0_valid     (byte_valid[0]),
    .byte0_ready     (byte_ready[0]),
    .byte0_data      (byte_data[0]),
    .byte0_erasure   (byte_erasure[0]),
    .byte0_cw_start  (byte_cw_start[0]),
    .byte0_cw_end    (byte_cw_end[0]),
    .byte0_timestamp (byte_timestamp[0]),
    .byte1_valid     (byte_valid[1]),
    .byte1_ready     (byte_ready[1]),
    .byte1_data      (byte_data[1]),
    .byte1_erasure   (byte_erasure[1]),
    .byte1_cw_start  (byte_cw_start[1]),
    .byte1_cw_end    (byte_cw_end[1]),
    .byte1_timestamp (byte_timestamp[1]),
    .w_req_valid     (w_req_valid),
    .w_req_write     (w_req_write),
    .w_req_hop       (w_req_hop),
    .w_req_addr      (w_req_addr),
    .w_req_wdata     (w_req_wdata),
    .w_rsp_valid     (w_rsp_valid),
    .w_rsp_error     (w_rsp_error),
    .w_rsp_rdata     (w_rsp_rdata),
    .e_req_valid     (e_req_valid),
    .e_req_write     (e_req_write),
    .e_req_hop       (e_req_hop),
    .e_req_addr      (e_req_addr),
    .e_req_wdata     (e_req_wdata),
    .e_rsp_valid     (e_rsp_valid),
    .e_rsp_error     (e_rsp_error),
    .e_rsp_rdata     (e_rsp_rdata),
    .w_ts            (w_ts),
    .e_ts            (e_ts)
  );

  // --------------------------------------------------------------------------
  // Case data
  // --------------------------------------------------------------------------

  string test_name;
  real   period_ns;
  int    taps;
  int    watchdog_cycles;
  int    workload;
  int    burst_total [2];
  int    record_total [2];
  int    op_total;
  int    coef_total;

  int          rec_i       [2][MAX_RECORDS];
  int          rec_q       [2][MAX_RECORDS];
  bit          rec_start   [2][MAX_RECORDS];
  bit          rec_end     [2][MAX_RECORDS];
  int          rec_profile [2][MAX_RECORDS];
  int          rec_gap     [2][MAX_RECORDS];
  int          rec_wait    [2][MAX_RECORDS];
  int          rec_epoch   [2][MAX_RECORDS];
  int          rec_gidx    [2][MAX_RECORDS];
  int          rec_burst   [2][MAX_RECORDS];
  bit          rec_opens   [2][MAX_RECORDS];

  int          burst_first     [2][MAX_BURSTS];
  int          burst_bytes     [2][MAX_BURSTS];
  int          burst_epoch     [2][MAX_BURSTS];
  bit          burst_overflow  [2][MAX_BURSTS];
  int          burst_main      [2][MAX_BURSTS];
  int          burst_cw_length [2][MAX_BURSTS];
  int          burst_flush_ahead [2][MAX_BURSTS];

  logic [7:0]  exp_data  [2][MAX_BYTES];
  logic [2:0]  exp_flags [2][MAX_BYTES];

  int          op_kind      [MAX_OPS];
  int          op_trig      [MAX_OPS];
  int          op_trig_ch   [MAX_OPS];
  int          op_trig_val  [MAX_OPS];
  int          op_delay     [MAX_OPS];
  logic [31:0] op_addr      [MAX_OPS];
  logic [31:0] op_wdata     [MAX_OPS];
  int          op_exp_err   [MAX_OPS];
  logic [31:0] op_exp_data  [MAX_OPS];
  logic [31:0] op_alt_data  [MAX_OPS];
  int          op_hop       [MAX_OPS];
  int          op_rst_kind  [MAX_OPS];
  int          op_rst_delay [MAX_OPS];
  int          op_rst_width [MAX_OPS];
  int          op_west_at   [MAX_OPS];
  int          op_west_err  [MAX_OPS];
  logic [31:0] op_west_data [MAX_OPS];
  int          op_coef_base [MAX_OPS];
  int          op_coef_count[MAX_OPS];
  int          op_coef_g0   [MAX_OPS];

  logic [31:0] coef_value [MAX_COEF];

  // --------------------------------------------------------------------------
  // Run state
  // --------------------------------------------------------------------------

  int  errors;
  bit  started;
  int  rx_cycle;
  int  cfg_cycle;
  int  epoch;
  int  ops_done;

  // rx reset tracking, in rx_clk edges since the pin fell or rose
  int  rx_since_assert;
  int  rx_high_edges;
  bit  rx_was_reset;

  // sample drivers
  int  rec_ptr [2];
  int  gap_left [2];
  bit  presenting [2];
  int  last_gidx [2];
  bit  last_gidx_end [2];
  int  last_burst [2];
  int  accepted [2];
  int  first_accept_cycle [2];
  int  last_accept_cycle [2];
  int  burst_open_cycle [2][MAX_BURSTS];
  bit  burst_opened [2][MAX_BURSTS];

  // byte checkers
  int          cur_burst [2];
  int          cur_pos [2];
  bit          diverged [2];
  logic [23:0] burst_ts [2][MAX_BURSTS];
  int          done_upto [2];
  int          ready_mode [2];
  int          ready_density [2];
  logic [31:0] lfsr [2];
  bit          hold_pending [2];
  logic [34:0] hold_value [2];
  int          bytes_seen [2];

  // register chain monitor
  bit          chain_live;
  bit          ereq_due [8];
  logic [43:0] ereq_fields [8];
  bit          ersp_due;
  logic [32:0] ersp_fields;
  int          local_taken;
  int          local_taken_cycle;
  int          local_answered;
  bit          rsp_error;
  logic [31:0] rsp_data;
  int          rsp_cycle;
  int          west_in_window;

  // register sequencer
  int  loose_outcome;
  int  cfg_reset_assert_cycle;
  bit  cfg_in_reset;
  bit  drive_now;
  bit  rx_clock_held;

  // --------------------------------------------------------------------------
  // Reporting
  // --------------------------------------------------------------------------

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_PRINTS) begin
      $display("ERROR %t rx %0d cfg %0d: %s", $realtime, rx_cycle, cfg_cycle, message);
    end
  endfunction

  // --------------------------------------------------------------------------
  // File loading
  // --------------------------------------------------------------------------

  function automatic int open_case(string ext);
    string name;
    int    fd;
    name = {"tests/cases/", test_name, ".", ext};
    fd = $fopen(name, "r");
    if (fd == 0) begin
      $display("BENCH FAIL cannot open %s", name);
      $finish;
    end
    return fd;
  endfunction

  // Returns 0 at end of file; comment lines are skipped.
  function automatic int next_line(int fd, output string line);
    int status;
    line = "";
    while (!$feof(fd)) begin
      status = $fgets(line, fd);
      if (status == 0) begin
        return 0;
      end
      if (line.len() > 1 && line.substr(0, 1) != "//") begin
        return 1;
      end
    end
    return 0;
  endfunction

  task automatic load_case();
    string       line;
    int          fd;
    int          count;
    int          kind;
    int          field [8];
    logic [31:0] hex [5];
    int          bursts;
    int          bytes;

    // run parameters
    fd = open_case("run");
    void'(next_line(fd, line));
    count = $sscanf(line, "%d %d %d %d %d %d %d %d %d %d %d", taps, watchdog_cycles,
                    burst_total[0], field[0], burst_total[1], field[1], op_total, coef_total,
                    record_total[0], record_total[1], workload);
    $fclose(fd);
    if (count != 11) begin
      $display("BENCH FAIL bad run file");
      $finish;
    end

    // A case that does not fit is refused, because an index past the end
    // of an array wraps in the simulator and overwrites the first entries.
    if (op_total > MAX_OPS || coef_total > MAX_COEF || record_total[0] > MAX_RECORDS
        || record_total[1] > MAX_RECORDS || burst_total[0] > MAX_BURSTS || burst_total[1] > MAX_BURSTS) begin
      $display("BENCH FAIL case too large for the testbench arrays");
      $finish;
    end

    // sample records
    for (int c = 0; c < 2; c++) begin
      fd = open_case($sformatf("smp%0d", c));
      for (int r = 0; r < record_total[c]; r++) begin
        void'(next_line(fd, line));
        count = $sscanf(line, "%h %h %d %d %d %d %d %d %d %d %d", rec_i[c][r], rec_q[c][r],
                        field[0], field[1], rec_profile[c][r], rec_gap[c][r], rec_wait[c][r],
                        rec_epoch[c][r], rec_gidx[c][r], rec_burst[c][r], field[2]);
        rec_start[c][r] = field[0][0];
        rec_end[c][r]   = field[1][0];
        rec_opens[c][r] = field[2][0];
        if (count != 11) begin
          fail($sformatf("bad record %0d on channel %0d", r, c));
        end
      end
      $fclose(fd);
    end

    // expected bytes by burst
    for (int c = 0; c < 2; c++) begin
      fd = open_case($sformatf("exp%0d", c));
      bursts = 0;
      bytes = 0;
      while (next_line(fd, line)) begin
        count = $sscanf(line, "%d %h %d %d %d %d %d %d", kind, hex[0], field[1], field[2],
                        field[3], field[4], field[5], field[6]);
        if (kind == 1) begin
          burst_first[c][bursts]     = bytes;
          burst_bytes[c][bursts]     = field[1];
          burst_epoch[c][bursts]     = field[2];
          burst_overflow[c][bursts]  = field[3][0];
          burst_main[c][bursts]      = field[4];
          burst_cw_length[c][bursts] = field[5];
          burst_flush_ahead[c][bursts] = field[6];
          bursts++;
        end else begin
          exp_data[c][bytes]  = hex[0][7:0];
          exp_flags[c][bytes] = {field[1][0], field[2][0], field[3][0]};
          bytes++;
        end
      end
      $fclose(fd);
      if (bursts != burst_total[c]) begin
        fail($sformatf("channel %0d expects %0d bursts, file has %0d", c, burst_total[c], bursts));
      end
    end

    // register ops
    fd = open_case("ops");
    for (int k = 0; k < op_total; k++) begin
      void'(next_line(fd, line));
      count = $sscanf(line, "%d %d %d %d %d %h %h %d %h %h %d %d %d %d %d %d %h %d %d %d",
                      op_kind[k], op_trig[k], op_trig_ch[k], op_trig_val[k], op_delay[k],
                      op_addr[k], op_wdata[k], op_exp_err[k], op_exp_data[k], op_alt_data[k],
                      op_hop[k], op_rst_kind[k], op_rst_delay[k], op_rst_width[k], op_west_at[k],
                      op_west_err[k], op_west_data[k], op_coef_base[k], op_coef_count[k],
                      op_coef_g0[k]);
      if (count != 20) begin
        fail($sformatf("bad op %0d", k));
      end
    end
    $fclose(fd);

    // coefficient histories
    fd = open_case("coef");
    for (int k = 0; k < coef_total; k++) begin
      void'(next_line(fd, line));
      void'($sscanf(line, "%h", coef_value[k]));
    end
    $fclose(fd);
  endtask

  // --------------------------------------------------------------------------
  // Clocks and timestamp source
  // --------------------------------------------------------------------------

  // w_ts steps every TS_STEP cycles, so a burst's timestamp window holds a
  // handful of values that are recomputed here rather than recorded.
  function automatic logic [23:0] ts_at(int cycle);
    int step;
    step = (cycle < 0) ? 0 : cycle / TS_STEP;
    return 24'(32'h00A5_3C00 + step * 32'h0001_0203);
  endfunction

  initial begin
    rx_clk = 1'b0;
    period_ns = 6.975;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      if (!rx_clk) begin
        wait (!rx_clock_held);
      end
      rx_clk = ~rx_clk;
    end
  end

  initial begin
    cfg_clk = 1'b0;
    #(CFG_PHASE_NS);
    forever begin
      #(CFG_HALF_NS);
      cfg_clk = ~cfg_clk;
    end
  end

  // --------------------------------------------------------------------------
  // rx_clk domain: drivers, byte checkers, timestamp and reset checks
  // --------------------------------------------------------------------------

  // The reset pin passes a synchronizer before it acts, so the streams are
  // judged quiet from the fifth edge after it falls until the third edge
  // after it rises.
  function automatic bit rx_quiet();
    return rx_was_reset && rx_since_assert >= 5 && (!rx_rst_n || rx_high_edges <= 3);
  endfunction

  function automatic bit rx_usable();
    return rx_rst_n && rx_high_edges > 6;
  endfunction

  function automatic bit ts_in_window(int c, int b, logic [23:0] value);
    int low;
    int high;
    low = burst_open_cycle[c][b] - 1;
    high = burst_open_cycle[c][b] + SYMBOL * (burst_flush_ahead[c][b] + 3);
    for (int cycle = low; cycle <= high; cycle += TS_STEP) begin
      if (ts_at(cycle) == value) begin
        return 1'b1;
      end
    end
    return ts_at(high) == value;
  endfunction

  function automatic void finish_burst(int c);
    done_upto[c] = cur_burst[c];
    cur_burst[c]++;
    cur_pos[c] = 0;
    diverged[c] = 1'b0;
  endfunction

  function automatic bit byte_matches(int c, int index, logic [7:0] data, logic [2:0] flags);
    return exp_data[c][index] == data && exp_flags[c][index] == flags;
  endfunction

  function automatic bit zero_padded_prefix(logic [7:0] data, logic [7:0] expected);
    for (int kept = 0; kept <= 8; kept++) begin
      if (data == (expected & 8'(16'hFF00 >> kept))) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // One byte leaves channel c.
  function automatic void take_byte(int c, logic [7:0] data, logic [2:0] flags, logic [23:0] ts);
    int b;
    int index;
    int cw_length;
    int offset;

    b = cur_burst[c];
    bytes_seen[c]++;
    if (b >= burst_total[c]) begin
      fail($sformatf("ch%0d extra byte %02h flags %03b", c, data, flags));
      return;
    end
    if (!burst_opened[c][b]) begin
      fail($sformatf("ch%0d byte %02h before burst %0d was sent", c, data, b));
      return;
    end

    // an overflow burst that was dropped whole or ends on a codeword
    // boundary, and the next burst follows
    cw_length = burst_cw_length[c][b];
    index = burst_first[c][b] + cur_pos[c];
    if (burst_overflow[c][b] && !diverged[c] && cur_pos[c] % cw_length == 0
        && !byte_matches(c, index, data, flags) && b + 1 < burst_total[c]
        && byte_matches(c, burst_first[c][b + 1], data, flags)) begin
      finish_burst(c);
      b = cur_burst[c];
      index = burst_first[c][b];
      cw_length = burst_cw_length[c][b];
    end

    // timestamp: one value per burst, from its start window
    if (cur_pos[c] == 0) begin
      burst_ts[c][b] = ts;
      if (!ts_in_window(c, b, ts)) begin
        fail($sformatf("ch%0d burst %0d timestamp %06h not held by w_ts at its start (cycle %0d)",
                       c, b, ts, burst_open_cycle[c][b]));
      end
    end else if (ts != burst_ts[c][b]) begin
      fail($sformatf("ch%0d burst %0d byte %0d timestamp %06h, first byte had %06h",
                     c, b, cur_pos[c], ts, burst_ts[c][b]));
    end

    // The byte at the truncation keeps the bits packed before it, padded
    // with zeros, and every byte after it is an erased zero byte.
    if (burst_overflow[c][b] && !diverged[c] && !byte_matches(c, index, data, flags)) begin
      diverged[c] = 1'b1;
      $display("NOTE ch%0d burst %0d overflow prefix of %0d bytes", c, b, cur_pos[c]);
      if (!zero_padded_prefix(data, exp_data[c][index])) begin
        fail($sformatf("ch%0d burst %0d truncated byte %02h is not a zero-padded prefix of %02h",
                       c, b, data, exp_data[c][index]));
      end
    end else if (diverged[c] && data != 8'd0) begin
      fail($sformatf("ch%0d burst %0d byte %0d after overflow has data %02h, expected 00",
                     c, b, cur_pos[c], data));
    end

    if (diverged[c]) begin
      offset = cur_pos[c] % cw_length;
      if (flags != {1'b1, offset == 0, offset == cw_length - 1}) begin
        fail($sformatf("ch%0d burst %0d byte %0d after overflow: erasure/start/end %03b, codeword offset %0d of %0d",
                       c, b, cur_pos[c], flags, offset, cw_length));
      end
      cur_pos[c]++;
      if (offset == cw_length - 1) begin
        finish_burst(c);
      end
      return;
    end

    if (!byte_matches(c, index, data, flags)) begin
      fail($sformatf("ch%0d burst %0d byte %0d: got %02h e%0d s%0d e%0d, expected %02h e%0d s%0d e%0d",
                     c, b, cur_pos[c], data, flags[2], flags[1], flags[0], exp_data[c][index],
                     exp_flags[c][index][2], exp_flags[c][index][1], exp_flags[c][index][0]));
    end
    cur_pos[c]++;
    if (cur_pos[c] == burst_bytes[c][b]) begin
      finish_burst(c);
    end
  endfunction

  // Bursts of an earlier epoch lose whatever they had not sent at the reset.
  function automatic void cut_bursts(int c);
    while (cur_burst[c] < burst_total[c] && burst_epoch[c][cur_burst[c]] < epoch) begin
      finish_burst(c);
    end
  endfunction

  function automatic logic [31:0] next_random(int c);
    logic [31:0] x;
    x = lfsr[c];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    lfsr[c] = x;
    return x;
  endfunction

  // Pick the record that the channel presents next, or none.
  function automatic bit next_record(int c);
    int r;
    if (!rx_usable()) begin
      return 1'b0;
    end
    while (rec_ptr[c] < record_total[c] && rec_epoch[c][rec_ptr[c]] < epoch) begin
      rec_ptr[c]++;
      gap_left[c] = -1;
    end
    r = rec_ptr[c];
    if (r >= record_total[c] || rec_epoch[c][r] > epoch || ops_done <= rec_wait[c][r]) begin
      return 1'b0;
    end
    if (gap_left[c] < 0) begin
      gap_left[c] = rec_gap[c][r];
    end
    if (gap_left[c] > 0) begin
      gap_left[c]--;
      return 1'b0;
    end
    gap_left[c] = -1;
    return 1'b1;
  endfunction

  function automatic void accept_record(int c);
    int r;
    int b;
    r = rec_ptr[c];
    b = rec_burst[c][r];
    accepted[c]++;
    if (accepted[c] == 1) begin
      first_accept_cycle[c] = rx_cycle;
    end
    last_accept_cycle[c] = rx_cycle;
    if (rec_gidx[c][r] >= 0) begin
      last_gidx[c] = rec_gidx[c][r];
      last_gidx_end[c] = rec_end[c][r];
      last_burst[c] = b;
    end
    if (rec_opens[c][r]) begin
      burst_open_cycle[c][b] = rx_cycle;
      burst_opened[c][b] = 1'b1;
    end
    rec_ptr[c]++;
  endfunction

  always @(posedge rx_clk) begin
    rx_cycle++;

    rx_since_assert++;
    if (!rx_rst_n) begin
      rx_high_edges = 0;
      rx_was_reset = 1'b1;
    end else begin
      rx_high_edges++;
    end

    // timestamp chain, which has no reset
    if (rx_cycle > 3 && e_ts != ts_at(rx_cycle - 2)) begin
      fail($sformatf("e_ts %06h, expected %06h", e_ts, ts_at(rx_cycle - 2)));
    end
    w_ts <= ts_at(rx_cycle);

    for (int c = 0; c < 2; c++) begin
      if (started) begin

        // reset holds the streams quiet
        if (rx_quiet()) begin
          if (smp_ready[c] !== 1'b0) begin
            fail($sformatf("smp%0d_ready high in rx reset", c));
          end
          if (byte_valid[c] !== 1'b0) begin
            fail($sformatf("byte%0d_valid high in rx reset", c));
          end
        end
        if (rx_was_reset && rx_since_assert == 5) begin
          cut_bursts(c);
        end

        // byte stream
        if (hold_pending[c]) begin
          if (byte_valid[c] !== 1'b1 || hold_value[c] !== {byte_data[c], byte_erasure[c],
              byte_cw_start[c], byte_cw_end[c], byte_timestamp[c]}) begin
            fail($sformatf("byte%0d stream changed while stalled", c));
          end
        end
        hold_pending[c] = byte_valid[c] && !byte_ready[c];
        hold_value[c] = {byte_data[c], byte_erasure[c], byte_cw_start[c], byte_cw_end[c],
                         byte_timestamp[c]};
        if (byte_valid[c] && byte_ready[c]) begin
          take_byte(c, byte_data[c], {byte_erasure[c], byte_cw_start[c], byte_cw_end[c]},
                    byte_timestamp[c]);
        end
        if (ready_mode[c] == 2) begin
          byte_ready[c] <= (next_random(c) & 32'hFF) < ready_density[c];
        end else begin
          byte_ready[c] <= ready_mode[c] == 1;
        end

        // sample stream
        if (smp_valid[c] && smp_ready[c]) begin
          accept_record(c);
          presenting[c] = 1'b0;
        end
        if (!rx_rst_n) begin
          presenting[c] = 1'b0;
        end
        if (!presenting[c] && next_record(c)) begin
          presenting[c] = 1'b1;
        end
        if (presenting[c]) begin
          smp_valid[c]   <= 1'b1;
          smp_i[c]       <= 12'(rec_i[c][rec_ptr[c]]);
          smp_q[c]       <= 12'(rec_q[c][rec_ptr[c]]);
          smp_start[c]   <= rec_start[c][rec_ptr[c]];
          smp_end[c]     <= rec_end[c][rec_ptr[c]];
          smp_profile[c] <= 4'(rec_profile[c][rec_ptr[c]]);
        end else begin
          smp_valid[c]   <= 1'b0;
        end
      end
    end

    if (rx_cycle > watchdog_cycles && watchdog_cycles > 0) begin
      $display("ERROR watchdog at rx cycle %0d: ops %0d/%0d, records %0d/%0d %0d/%0d, bursts %0d/%0d %0d/%0d",
               rx_cycle, ops_done, op_total, rec_ptr[0], record_total[0], rec_ptr[1],
               record_total[1], cur_burst[0], burst_total[0], cur_burst[1], burst_total[1]);
      $display("BENCH FAIL watchdog");
      $finish;
    end
  end

  // --------------------------------------------------------------------------
  // cfg_clk domain: register chain monitor
  // --------------------------------------------------------------------------

  // The monitor predicts the east side from what the west side presented:
  // a passing request two cycles later with hop - 1, a west response one
  // cycle later, and anything else on e_rsp is this instance's own answer.
  always @(posedge cfg_clk) begin
    logic [43:0] fields;
    cfg_cycle++;

    if (chain_live) begin
      if (e_req_valid !== ereq_due[cfg_cycle % 8]) begin
        fail($sformatf("e_req_valid %b, expected %b", e_req_valid, ereq_due[cfg_cycle % 8]));
      end else if (e_req_valid && {e_req_write, e_req_hop, e_req_addr, e_req_wdata}
                   !== ereq_fields[cfg_cycle % 8]) begin
        fail($sformatf("e_req fields %011h, expected %011h",
                       {e_req_write, e_req_hop, e_req_addr, e_req_wdata},
                       ereq_fields[cfg_cycle % 8]));
      end

      if (ersp_due) begin
        if (e_rsp_valid !== 1'b1 || {e_rsp_error, e_rsp_rdata} !== ersp_fields) begin
          fail($sformatf("west response %09h not passed on, e_rsp %b %09h", ersp_fields,
                         e_rsp_valid, {e_rsp_error, e_rsp_rdata}));
        end
        if (local_taken > local_answered) begin
          west_in_window++;
        end
      end else if (e_rsp_valid === 1'b1) begin
        if (local_taken > local_answered) begin
          local_answered++;
          rsp_error = e_rsp_error;
          rsp_data  = e_rsp_rdata;
          rsp_cycle = cfg_cycle;
          if (cfg_cycle - local_taken_cycle > 17 + west_in_window) begin
            fail($sformatf("response %0d cycles after the request was taken",
                           cfg_cycle - local_taken_cycle));
          end
        end else begin
          fail($sformatf("unexpected response %b %08h", e_rsp_error, e_rsp_rdata));
        end
      end else if (e_rsp_valid !== 1'b0) begin
        fail("e_rsp_valid unknown");
      end
    end

    // what the west side presented at this edge
    ereq_due[cfg_cycle % 8] = 1'b0;
    ersp_due = w_rsp_valid;
    ersp_fields = {w_rsp_error, w_rsp_rdata};
    if (w_req_valid) begin
      if (w_req_hop != 3'd0) begin
        fields = {w_req_write, w_req_hop - 3'd1, w_req_addr, w_req_wdata};
        ereq_due[(cfg_cycle + 2) % 8] = 1'b1;
        ereq_fields[(cfg_cycle + 2) % 8] = fields;
      end else begin
        local_taken++;
        local_taken_cycle = cfg_cycle;
        west_in_window = 0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Register sequencer
  // --------------------------------------------------------------------------

  task automatic cfg_edges(int count);
    repeat (count) @(posedge cfg_clk);
  endtask

  // A request is presented for exactly one rising cfg_clk edge and is driven
  // on the falling edge, because Verilator makes non-blocking assignments in
  // initial-block tasks blocking. Right after a reset pulse it goes out at
  // once, so that the first edge with the pin released captures it.
  task automatic send_request(bit write, int hop, logic [7:0] addr, logic [31:0] wdata);
    if (drive_now) begin
      drive_now = 1'b0;
    end else begin
      @(negedge cfg_clk);
    end
    w_req_valid = 1'b1;
    w_req_write = write;
    w_req_hop   = 3'(hop);
    w_req_addr  = addr;
    w_req_wdata = wdata;
    @(posedge cfg_clk);
    @(negedge cfg_clk);
    w_req_valid = 1'b0;
  endtask

  task automatic send_west_response(bit error, logic [31:0] data);
    @(negedge cfg_clk);
    w_rsp_valid = 1'b1;
    w_rsp_error = error;
    w_rsp_rdata = data;
    @(posedge cfg_clk);
    @(negedge cfg_clk);
    w_rsp_valid = 1'b0;
  endtask

  // Waits for this instance's answer; returns 0 on timeout.
  task automatic wait_response(int answered_before, int limit, output bit got);
    got = 1'b0;
    for (int n = 0; n < limit; n++) begin
      @(posedge cfg_clk);
      if (local_answered > answered_before) begin
        got = 1'b1;
        return;
      end
    end
  endtask

  task automatic west_response_later(int k);
    int          wait_edges;
    bit          error;
    logic [31:0] data;
    wait_edges = op_west_at[k] - 1;
    error = op_west_err[k][0];
    data = op_west_data[k];
    fork
      begin
        cfg_edges(wait_edges);
        send_west_response(error, data);
      end
    join_none
  endtask

  // A request for an instance further east, presented on the cfg_clk edge
  // right after a local one. Its fields must never reach the held request.
  task automatic send_request_and_pass(bit write, logic [7:0] addr, logic [31:0] wdata, int hop);
    if (drive_now) begin
      drive_now = 1'b0;
    end else begin
      @(negedge cfg_clk);
    end
    w_req_valid = 1'b1;
    w_req_write = write;
    w_req_hop   = 3'd0;
    w_req_addr  = addr;
    w_req_wdata = wdata;
    @(posedge cfg_clk);
    @(negedge cfg_clk);
    w_req_write = 1'b1;
    w_req_hop   = 3'(hop);
    w_req_addr  = addr ^ 8'h80;
    w_req_wdata = ~wdata;
    @(posedge cfg_clk);
    @(negedge cfg_clk);
    w_req_valid = 1'b0;
  endtask

  task automatic access(int k, bit write, output bit got);
    int answered_at_send;
    answered_at_send = local_answered;
    if (op_west_at[k] > 0) begin
      west_response_later(k);
    end
    if (op_hop[k] > 0) begin
      send_request_and_pass(write, op_addr[k][7:0], op_wdata[k], op_hop[k]);
    end else begin
      send_request(write, 0, op_addr[k][7:0], op_wdata[k]);
    end
    wait_response(answered_at_send, 40, got);
    if (!got) begin
      fail($sformatf("op %0d: no response to %s of %02h", k, write ? "write" : "read", op_addr[k][7:0]));
    end
  endtask

  // rx_rst_n is pulsed in test mode while rx_clk stands low. Every flop then
  // takes its reset straight from the pin (Burst Receiver Specification,
  // Clocks, Resets and Modes) with no clock edge, so a flop that clears only
  // by clocking in its reset value keeps its old state. The pin is released
  // before test mode falls, because the synchronizer never saw the pulse
  // and would release the flops while the pin is still low.
  task automatic test_mode_reset(real width_ns);
    // stop where a stream is active, so that its drop is seen
    for (int n = 0; n < 2 * SYMBOL; n++) begin
      @(posedge rx_clk);
      #0.1;
      if (smp_ready[0] || smp_ready[1] || byte_valid[0] || byte_valid[1]) begin
        break;
      end
    end
    rx_clock_held = 1'b1;
    wait (!rx_clk);
    #(period_ns);
    test_mode = 1'b1;
    #(period_ns);
    rx_rst_n = 1'b0;

    // streams drop at once
    #1.0;
    for (int c = 0; c < 2; c++) begin
      if (smp_ready[c] !== 1'b0 || byte_valid[c] !== 1'b0) begin
        fail($sformatf("ch%0d ready %b, byte valid %b in a test mode reset", c, smp_ready[c],
                       byte_valid[c]));
      end
    end

    #(width_ns - 1.0);
    rx_rst_n = 1'b1;
    #(period_ns);
    test_mode = 1'b0;

    // bursts in flight are lost, and the next sample must carry start
    epoch++;
    for (int c = 0; c < 2; c++) begin
      cut_bursts(c);
      presenting[c] = 1'b0;
      smp_valid[c] = 1'b0;
      hold_pending[c] = 1'b0;
    end

    #(period_ns);
    rx_clock_held = 1'b0;
  endtask

  task automatic pulse_reset(int kind, int width_cycles);
    real width_ns;
    width_ns = width_cycles * 2.0 * CFG_HALF_NS;

    // a one-cycle cfg_clk pulse is stretched to the three rx_clk cycles that
    // the specification needs before a reset is seen
    if (kind != RESET_CFG && width_ns < 3.0 * period_ns + 0.1) begin
      width_ns = 3.0 * period_ns + 0.1;
    end

    if (kind == RESET_TEST) begin
      test_mode_reset(width_ns);
    end else if (kind == RESET_RX) begin
      rx_rst_n = 1'b0;
      rx_since_assert = 0;
      epoch++;
      #(width_ns);
      rx_rst_n = 1'b1;
    end else begin
      cfg_rst_n = 1'b0;
      cfg_in_reset = 1'b1;
      cfg_reset_assert_cycle = cfg_cycle;
      #(width_ns);
      cfg_rst_n = 1'b1;
      cfg_in_reset = 1'b0;
    end
  endtask

  // Loose access with a reset pulse against it: the outcome is recorded
  // and judged by the verify op that follows.
  // A hop request for an instance further east, sent while this one is in
  // cfg reset.
  task automatic passing_request_later(int k);
    int          hop;
    logic [7:0]  addr;
    logic [31:0] data;
    hop = op_hop[k];
    addr = op_addr[k][7:0] ^ 8'h5A;
    data = ~op_wdata[k];
    fork
      begin
        wait (cfg_in_reset);
        send_request(data[0], hop, addr, data);
      end
    join_none
  endtask

  task automatic loose_access(int k, bit write);
    int  answered_at_send;
    bit  got;
    answered_at_send = local_answered;
    send_request(write, 0, op_addr[k][7:0], op_wdata[k]);
    if (op_west_at[k] > 0) begin
      west_response_later(k);
    end
    if (op_hop[k] > 0) begin
      passing_request_later(k);
    end
    #(op_rst_delay[k] * 1.0e-3);
    pulse_reset(op_rst_kind[k], op_rst_width[k]);

    if (op_rst_kind[k] == RESET_RX) begin
      wait_response(answered_at_send, 60, got);
      if (!got) begin
        fail($sformatf("op %0d: no response to a request pending at rx reset", k));
        loose_outcome = OUTCOME_NONE;
      end else begin
        loose_outcome = rsp_error ? OUTCOME_ERROR : OUTCOME_OK;
        if (!write && rsp_error && rsp_data != 32'd0) begin
          fail($sformatf("op %0d: error response with read data %08h", k, rsp_data));
        end
        if (!write && !rsp_error && rsp_data != op_exp_data[k] && rsp_data != op_alt_data[k]) begin
          fail($sformatf("op %0d: read %08h across rx reset, expected %08h or %08h", k, rsp_data,
                         op_exp_data[k], op_alt_data[k]));
        end
      end
    end else begin
      if (local_answered > answered_at_send) begin
        loose_outcome = rsp_error ? OUTCOME_ERROR : OUTCOME_OK;
        if (rsp_cycle > cfg_reset_assert_cycle + 4) begin
          fail($sformatf("op %0d: answered %0d cycles into a cfg reset", k,
                         rsp_cycle - cfg_reset_assert_cycle));
        end
      end else begin
        // abandoned, the controller times out
        loose_outcome = OUTCOME_NONE;
        local_answered = local_taken;
      end
    end
    drive_now = 1'b1;
  endtask

  function automatic bit coef_allowed(int k, logic [31:0] value, int low, int high);
    for (int g = low; g <= high; g++) begin
      if (coef_value[op_coef_base[k] + g - op_coef_g0[k]] == value) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic run_op(int k);
    bit got;
    int c;
    int low;
    int high;
    int start_gidx;

    case (op_kind[k])
      OP_DELAY: begin
      end

      OP_WRITE: begin
        access(k, 1'b1, got);
        if (got && rsp_error != op_exp_err[k][0]) begin
          fail($sformatf("op %0d: write %02h error %b, expected %0d", k, op_addr[k][7:0],
                         rsp_error, op_exp_err[k]));
        end
        if (got && rsp_data != 32'd0) begin
          fail($sformatf("op %0d: write response carries data %08h", k, rsp_data));
        end
      end

      OP_READ: begin
        access(k, 1'b0, got);
        if (got && (rsp_error != op_exp_err[k][0] || rsp_data != op_exp_data[k])) begin
          fail($sformatf("op %0d: read %02h got %b %08h, expected %0d %08h", k, op_addr[k][7:0],
                         rsp_error, rsp_data, op_exp_err[k], op_exp_data[k]));
        end
      end

      // The value read must be one that the coefficient held while the
      // request was pending. Two slots of margin cover the samples that
      // wait in staging between acceptance and issue.
      OP_COEF: begin
        c = op_trig_ch[k];
        start_gidx = last_gidx[c];
        access(k, 1'b0, got);
        low = start_gidx - 5;
        high = last_gidx[c] + (last_gidx_end[c] ? burst_main[c][last_burst[c]] : 0);
        if (low < op_coef_g0[k]) begin
          low = op_coef_g0[k];
        end
        if (high >= op_coef_g0[k] + op_coef_count[k]) begin
          fail($sformatf("op %0d: coefficient window %0d..%0d beyond the history", k, low, high));
          high = op_coef_g0[k] + op_coef_count[k] - 1;
        end
        if (got && (rsp_error || !coef_allowed(k, rsp_data, low, high))) begin
          fail($sformatf("op %0d: coefficient %02h read %b %08h, not held in issues %0d..%0d (%08h..%08h)",
                         k, op_addr[k][7:0], rsp_error, rsp_data, low, high,
                         coef_value[op_coef_base[k] + low - op_coef_g0[k]],
                         coef_value[op_coef_base[k] + high - op_coef_g0[k]]));
        end
      end

      OP_LOOSE_WRITE: begin
        if (op_rst_kind[k] != 0) begin
          loose_access(k, 1'b1);
        end else begin
          access(k, 1'b1, got);
          loose_outcome = !got ? OUTCOME_NONE : rsp_error ? OUTCOME_ERROR : OUTCOME_OK;
        end
      end

      OP_LOOSE_READ: begin
        loose_access(k, 1'b0);
      end

      // exp_err selects the rule: 0 strict, 1 a later rx reset may have
      // cleared a taken write, 2 an abandoned write may or may not have landed
      OP_VERIFY: begin
        access(k, 1'b0, got);
        if (got && rsp_error) begin
          fail($sformatf("op %0d: verify read of %02h answered with error", k, op_addr[k][7:0]));
        end else if (got) begin
          case (loose_outcome)
            OUTCOME_OK: begin
              if (rsp_data != op_wdata[k] && !(op_exp_err[k] == 1 && rsp_data == op_exp_data[k])) begin
                fail($sformatf("op %0d: write answered without error, register holds %08h, written %08h",
                               k, rsp_data, op_wdata[k]));
              end
            end
            OUTCOME_ERROR: begin
              if (rsp_data != op_exp_data[k]) begin
                fail($sformatf("op %0d: write answered with error, register holds %08h, expected %08h",
                               k, rsp_data, op_exp_data[k]));
              end
            end
            default: begin
              if (op_exp_err[k] != 2) begin
                fail($sformatf("op %0d: loose access was never answered", k));
              end else if (rsp_data != op_wdata[k] && rsp_data != op_exp_data[k]) begin
                fail($sformatf("op %0d: abandoned write left %08h, expected %08h or %08h", k,
                               rsp_data, op_wdata[k], op_exp_data[k]));
              end
            end
          endcase
        end
      end

      OP_HOP: begin
        send_request(op_exp_err[k][0], op_hop[k], op_addr[k][7:0], op_wdata[k]);
        cfg_edges(40);
      end

      OP_RESET: begin
        #(op_rst_delay[k] * 1.0e-3);
        pulse_reset(op_rst_kind[k], op_rst_width[k]);
        drive_now = 1'b1;
      end

      OP_READY: begin
        ready_mode[op_addr[k]] = op_wdata[k];
        ready_density[op_addr[k]] = op_exp_data[k];
      end

      default: begin
        fail($sformatf("op %0d: unknown kind %0d", k, op_kind[k]));
      end
    endcase
  endtask

  task automatic run_ops();
    for (int k = 0; k < op_total; k++) begin
      case (op_trig[k])
        TRIG_SAMPLE: begin
          while (last_gidx[op_trig_ch[k]] < op_trig_val[k]) begin
            @(posedge cfg_clk);
          end
          drive_now = 1'b0;
        end
        TRIG_DONE: begin
          while (done_upto[op_trig_ch[k]] < op_trig_val[k]) begin
            @(posedge cfg_clk);
          end
          drive_now = 1'b0;
        end
        default: begin
        end
      endcase
      if (op_delay[k] > 0) begin
        drive_now = 1'b0;
        cfg_edges(op_delay[k]);
      end
      run_op(k);
      ops_done = k + 1;
    end
  endtask

  // --------------------------------------------------------------------------
  // Main sequence
  // --------------------------------------------------------------------------

  function automatic bit all_done();
    for (int c = 0; c < 2; c++) begin
      if (rec_ptr[c] < record_total[c] || cur_burst[c] < burst_total[c]) begin
        return 1'b0;
      end
    end
    return ops_done == op_total;
  endfunction

  initial begin
    real figure;
    real mean;

    errors = 0;
    started = 1'b0;
    chain_live = 1'b0;
    rx_cycle = 0;
    cfg_cycle = 0;
    epoch = 0;
    ops_done = 0;
    rx_since_assert = 0;
    rx_high_edges = 0;
    rx_was_reset = 1'b0;
    watchdog_cycles = 0;
    local_taken = 0;
    local_answered = 0;
    local_taken_cycle = 0;
    west_in_window = 0;
    loose_outcome = OUTCOME_OK;
    cfg_in_reset = 1'b0;
    drive_now = 1'b0;
    rx_clock_held = 1'b0;
    ersp_due = 1'b0;
    for (int n = 0; n < 8; n++) begin
      ereq_due[n] = 1'b0;
    end
    for (int c = 0; c < 2; c++) begin
      rec_ptr[c] = 0;
      gap_left[c] = -1;
      presenting[c] = 1'b0;
      last_gidx[c] = -1;
      last_gidx_end[c] = 1'b0;
      last_burst[c] = 0;
      accepted[c] = 0;
      first_accept_cycle[c] = 0;
      last_accept_cycle[c] = 0;
      cur_burst[c] = 0;
      cur_pos[c] = 0;
      diverged[c] = 1'b0;
      done_upto[c] = -1;
      ready_mode[c] = 1;
      ready_density[c] = 0;
      lfsr[c] = 32'h1357_9BDF + 32'(c) * 32'h0F0F_1234;
      hold_pending[c] = 1'b0;
      bytes_seen[c] = 0;
      for (int b = 0; b < MAX_BURSTS; b++) begin
        burst_opened[c][b] = 1'b0;
        burst_open_cycle[c][b] = 0;
      end
    end

    // quiet inputs, both resets asserted
    rx_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    test_mode = 1'b0;
    w_ts = 24'd0;
    w_req_valid = 1'b0;
    w_req_write = 1'b0;
    w_req_hop = 3'd0;
    w_req_addr = 8'd0;
    w_req_wdata = 32'd0;
    w_rsp_valid = 1'b0;
    w_rsp_error = 1'b0;
    w_rsp_rdata = 32'd0;
    for (int c = 0; c < 2; c++) begin
      smp_valid[c] = 1'b0;
      smp_i[c] = 12'd0;
      smp_q[c] = 12'd0;
      smp_start[c] = 1'b0;
      smp_end[c] = 1'b0;
      smp_profile[c] = 4'd0;
      byte_ready[c] = 1'b0;
    end

    $timeformat(-9, 3, " ns", 12);
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    load_case();
    $display("glaze_brx_tb: test %s, TAPS %0d, %0d ops, records %0d %0d, rx period %.3f ns",
             test_name, taps, op_total, record_total[0], record_total[1], period_ns);

    // reset, then release each pin on its own clock
    cfg_edges(10);
    #1.3;
    cfg_rst_n = 1'b1;
    @(negedge rx_clk);
    rx_rst_n = 1'b1;
    cfg_edges(2);
    chain_live = 1'b1;
    started = 1'b1;
    repeat (8) @(posedge rx_clk);

    run_ops();
    while (!all_done()) begin
      @(posedge rx_clk);
    end
    repeat (400) @(posedge rx_clk);

    // the design must answer its own requests only
    if (local_taken != local_answered) begin
      fail($sformatf("%0d requests unanswered", local_taken - local_answered));
    end
    for (int c = 0; c < 2; c++) begin
      $display("channel %0d: %0d samples accepted, %0d bytes checked", c, accepted[c], bytes_seen[c]);
    end

    if (workload != 0) begin
      figure = 0.0;
      for (int c = 0; c < 2; c++) begin
        mean = real'(last_accept_cycle[c] - first_accept_cycle[c]) / real'(accepted[c] - 1);
        if (mean > figure) begin
          figure = mean;
        end
      end
      $display("FIGURE symbol_cycles %.2f", figure);
      if (figure > 28.0) begin
        fail($sformatf("symbol_cycles %.2f above 28", figure));
      end
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
