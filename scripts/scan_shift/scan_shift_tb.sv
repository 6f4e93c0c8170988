// ============================================================================
// scan_shift_tb.sv
// Scan shift through every chain of a stage netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS     = 8;
  localparam int  RX_CHAINS  = 7;
  localparam real HALF_NS    = 20.0;
  localparam int  FILL_EXTRA = 32;
  localparam int  WALK_GAP   = 7;
  localparam int  SEARCH     = 64;
  localparam int  MAX_LENGTH = 4096;

  logic       rx_clk;
  logic       cfg_clk;
  logic       rx_rst_n;
  logic       cfg_rst_n;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  glaze_brx dut (
    .rx_clk          (rx_clk),
    .cfg_clk         (cfg_clk),
    .rx_rst_n        (rx_rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .scan_en         (1'b1),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .smp0_valid      (1'b0),
    .smp0_i          (12'd0),
    .smp0_q          (12'd0),
    .smp0_start      (1'b0),
    .smp0_end        (1'b0),
    .smp0_profile    (4'd0),
    .smp0_ready      (),
    .smp1_valid      (1'b0),
    .smp1_i          (12'd0),
    .smp1_q          (12'd0),
    .smp1_start      (1'b0),
    .smp1_end        (1'b0),
    .smp1_profile    (4'd0),
    .smp1_ready      (),
    .byte0_ready     (1'b0),
    .byte0_valid     (),
    .byte0_data      (),
    .byte0_erasure   (),
    .byte0_cw_start  (),
    .byte0_cw_end    (),
    .byte0_timestamp (),
    .byte1_ready     (1'b0),
    .byte1_valid     (),
    .byte1_data      (),
    .byte1_erasure   (),
    .byte1_cw_start  (),
    .byte1_cw_end    (),
    .byte1_timestamp (),
    .w_req_valid     (1'b0),
    .w_req_write     (1'b0),
    .w_req_hop       (3'd0),
    .w_req_addr      (8'd0),
    .w_req_wdata     (32'd0),
    .w_rsp_valid     (1'b0),
    .w_rsp_error     (1'b0),
    .w_rsp_rdata     (32'd0),
    .e_req_valid     (),
    .e_req_write     (),
    .e_req_hop       (),
    .e_req_addr      (),
    .e_req_wdata     (),
    .e_rsp_valid     (),
    .e_rsp_error     (),
    .e_rsp_rdata     (),
    .w_ts            (24'd0),
    .e_ts            ()
  );

  int   length [CHAINS];
  int   failures;
  logic seen   [CHAINS][2 * MAX_LENGTH + 64];

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  // 0011 repeated until the chain has been filled and 32 more bits have
  // entered, then zeros with one walking 1.
  function automatic logic stimulus(int chain, int cycle);
    int walk;
    walk = length[chain] + FILL_EXTRA + WALK_GAP;
    if (cycle < length[chain] + FILL_EXTRA) begin
      return logic'((cycle % 4) >= 2);
    end
    return logic'(cycle == walk);
  endfunction

  function automatic int cycles_for(int chain);
    return 2 * length[chain] + FILL_EXTRA + WALK_GAP + 8;
  endfunction

  // --------------------------------------------------------------------------
  // Chain lengths
  // --------------------------------------------------------------------------

  task automatic read_lengths();
    string path;
    int    handle;
    int    index;
    int    count;
    string first;
    string last;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN FAIL no +chains=FILE");
      $finish;
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("SCAN FAIL cannot read %s", path);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
    end
    while ($fscanf(handle, "%d %d %s %s\n", index, count, first, last) == 4) begin
      if (index >= 0 && index < CHAINS) begin
        length[index] = count;
      end
    end
    $fclose(handle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("SCAN FAIL chain %0d has no usable length in %s", chain, path);
        $finish;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  // Only the clock of the chains being shifted runs, so a flop stitched into
  // a chain of the other clock breaks that chain.
  task automatic shift(input int low, input int high, input bit on_cfg);
    int   cycles;
    int   mismatches;
    int   first_bad;
    int   found;
    bit   match;
    string clock_name;

    cycles = 0;
    for (int chain = low; chain <= high; chain++) begin
      if (cycles_for(chain) > cycles) begin
        cycles = cycles_for(chain);
      end
    end

    // Outputs are sampled and inputs driven 5 ns after the falling edge.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #5;
      for (int chain = low; chain <= high; chain++) begin
        if (cycle < cycles_for(chain)) begin
          seen[chain][cycle] = scan_out[chain];
          scan_in[chain] = stimulus(chain, cycle);
        end else begin
          scan_in[chain] = 1'b0;
        end
      end
      #(HALF_NS - 5);
      if (on_cfg) cfg_clk = 1'b1; else rx_clk = 1'b1;
      #HALF_NS;
      if (on_cfg) cfg_clk = 1'b0; else rx_clk = 1'b0;
    end

    // Compare each chain's output with its input delayed by its length
    clock_name = on_cfg ? "cfg_clk" : "rx_clk";
    for (int chain = low; chain <= high; chain++) begin
      mismatches = 0;
      first_bad = -1;
      for (int cycle = length[chain]; cycle < cycles_for(chain); cycle++) begin
        if (seen[chain][cycle] !== stimulus(chain, cycle - length[chain])) begin
          mismatches++;
          if (first_bad < 0) first_bad = cycle;
        end
      end
      if (mismatches == 0) begin
        $display("chain %0d  %-7s  length %4d  pass", chain, clock_name, length[chain]);
        continue;
      end

      // Delay at which the output does match, near the expected one
      found = -1;
      for (int delay = length[chain] - SEARCH; delay <= length[chain] + SEARCH && found < 0; delay++) begin
        if (delay < 1) continue;
        match = 1'b1;
        for (int cycle = delay; cycle < cycles_for(chain) && match; cycle++) begin
          if (seen[chain][cycle] !== stimulus(chain, cycle - delay)) match = 1'b0;
        end
        if (match) found = delay;
      end
      failures++;
      if (found > 0) begin
        $display("chain %0d  %-7s  length %4d  FAIL  %0d mismatches from cycle %0d, pattern seen after %0d cycles",
                 chain, clock_name, length[chain], mismatches, first_bad, found);
      end else begin
        $display("chain %0d  %-7s  length %4d  FAIL  %0d mismatches from cycle %0d, pattern not seen within %0d cycles",
                 chain, clock_name, length[chain], mismatches, first_bad, SEARCH);
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    failures = 0;
    rx_clk = 1'b0;
    cfg_clk = 1'b0;
    rx_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    scan_in = '0;
    read_lengths();

    // Reset pulse on both clocks
    repeat (4) begin
      #HALF_NS;
      rx_clk = 1'b1;
      cfg_clk = 1'b1;
      #HALF_NS;
      rx_clk = 1'b0;
      cfg_clk = 1'b0;
    end
    rx_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    #(2 * HALF_NS);

    shift(0, RX_CHAINS - 1, 1'b0);
    shift(RX_CHAINS, CHAINS - 1, 1'b1);

    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
