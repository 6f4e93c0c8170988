// ============================================================================
// scan_capture_tb.sv
// Test-mode capture through chosen clock gates
// ============================================================================

`timescale 1ns/1ps

module scan_capture_tb;

  localparam int  CHAINS      = 8;
  localparam int  RX_CHAINS   = 7;
  localparam real HALF_NS     = 20.0;
  localparam int  MAX_LENGTH  = 4096;
  localparam int  MAX_GATES   = 64;
  localparam int  MAX_ENTRIES = 16384;
  localparam int  SHOWN       = 3;

  logic       rx_clk;
  logic       cfg_clk;
  logic       rx_rst_n;
  logic       cfg_rst_n;
  logic       scan_en;
  logic       test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  // Every other input is held low, as the capture table assumes.
  glaze_brx dut (
    .rx_clk          (rx_clk),
    .cfg_clk         (cfg_clk),
    .rx_rst_n        (rx_rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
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

  int    length [CHAINS];
  int    longest;
  logic  load   [CHAINS][MAX_LENGTH];
  logic  seen   [CHAINS][MAX_LENGTH];
  logic  held   [CHAINS][MAX_LENGTH];
  int    failures;
  int    checks;

  // Capture table
  int    gates;
  bit    gate_on_cfg [MAX_GATES];
  int    gate_flops  [MAX_GATES];
  string gate_name   [MAX_GATES];
  int    entries;
  bit    entry_gated [MAX_ENTRIES];
  int    entry_gate  [MAX_ENTRIES];
  int    entry_chain [MAX_ENTRIES];
  int    entry_place [MAX_ENTRIES];
  int    entry_low   [MAX_ENTRIES];
  int    entry_high  [MAX_ENTRIES];
  int    entry_d_low [MAX_ENTRIES];
  int    entry_d_high[MAX_ENTRIES];
  string entry_name  [MAX_ENTRIES];

  // --------------------------------------------------------------------------
  // Tables
  // --------------------------------------------------------------------------

  task automatic read_lengths();
    string path;
    int    handle;
    int    index;
    int    count;
    string first;
    string last;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("CAPTURE FAIL no +chains=FILE");
      $finish;
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("CAPTURE FAIL cannot read %s", path);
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
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("CAPTURE FAIL chain %0d has no usable length in %s", chain, path);
        $finish;
      end
      if (length[chain] > longest) longest = length[chain];
    end
  endtask

  function automatic int level(string text);
    if (text == "0") return 0;
    if (text == "1") return 1;
    return -1;
  endfunction

  task automatic read_gates();
    string path;
    string line;
    string kind;
    string name;
    string text_low;
    string text_high;
    int    handle;
    int    index;
    int    chain;
    int    place;
    int    low;
    int    high;
    int    value;
    if (!$value$plusargs("capture=%s", path)) begin
      $display("CAPTURE FAIL no +capture=FILE");
      $finish;
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("CAPTURE FAIL cannot read %s", path);
      $finish;
    end
    gates = 0;
    entries = 0;
    while ($fgets(line, handle) > 0) begin
      void'($sscanf(line, "%s", kind));
      if (kind == "gate") begin
        if ($sscanf(line, "gate %d %d %d %s", index, low, high, name) != 4 || index != gates
            || gates == MAX_GATES) begin
          $display("CAPTURE FAIL bad gate line in %s: %s", path, line);
          $finish;
        end
        gate_on_cfg[gates] = low[0];
        gate_flops[gates] = high;
        gate_name[gates] = name;
        gates++;
        continue;
      end
      if (entries == MAX_ENTRIES) begin
        $display("CAPTURE FAIL more than %0d entries in %s", MAX_ENTRIES, path);
        $finish;
      end
      if (kind == "cone" && $sscanf(line, "cone %d %d %d %d %d %s", index, chain, place, low, high, name) == 6) begin
        entry_gated[entries] = 1'b0;
        entry_low[entries] = low;
        entry_high[entries] = high;
        entry_d_low[entries] = -1;
        entry_d_high[entries] = -1;
      end else if (kind == "flop" && $sscanf(line, "flop %d %d %d %d %s %s %s", index, chain, place, value,
                                             text_low, text_high, name) == 7) begin
        entry_gated[entries] = 1'b1;
        entry_low[entries] = value;
        entry_high[entries] = value;
        entry_d_low[entries] = level(text_low);
        entry_d_high[entries] = level(text_high);
      end else begin
        $display("CAPTURE FAIL bad line in %s: %s", path, line);
        $finish;
      end
      if (index != gates - 1 || chain < 0 || chain >= CHAINS || place < 0 || place >= length[chain]) begin
        $display("CAPTURE FAIL entry out of range in %s: %s", path, line);
        $finish;
      end
      entry_gate[entries] = index;
      entry_chain[entries] = chain;
      entry_place[entries] = place;
      entry_name[entries] = name;
      entries++;
    end
    $fclose(handle);
    if (gates == 0) begin
      $display("CAPTURE FAIL no clock gate in %s", path);
      $finish;
    end
  endtask

  // --------------------------------------------------------------------------
  // Shift and capture
  // --------------------------------------------------------------------------

  function automatic void clear();
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int place = 0; place < length[chain]; place++) begin
        load[chain][place] = 1'b0;
      end
    end
  endfunction

  // Scan state of one capture: every flop low but the table's entries
  function automatic void prepare(bit enable);
    clear();
    for (int entry = 0; entry < entries; entry++) begin
      load[entry_chain[entry]][entry_place[entry]] = logic'(enable ? entry_high[entry] : entry_low[entry]);
    end
  endfunction

  // Both clocks shift every chain together. Outputs are sampled and inputs
  // driven 5 ns after the falling edge, as in the shift test.
  task automatic shift();
    int place;
    for (int cycle = 0; cycle < longest; cycle++) begin
      #5;
      for (int chain = 0; chain < CHAINS; chain++) begin
        place = length[chain] - 1 - cycle;
        if (place >= 0) seen[chain][place] = scan_out[chain];
        place = longest - 1 - cycle;
        scan_in[chain] = place < length[chain] ? load[chain][place] : 1'b0;
      end
      #(HALF_NS - 5);
      rx_clk = 1'b1;
      cfg_clk = 1'b1;
      #HALF_NS;
      rx_clk = 1'b0;
      cfg_clk = 1'b0;
    end
  endtask

  // One edge of both clocks with scan_en low
  task automatic capture();
    #5;
    scan_en = 1'b0;
    scan_in = '0;
    #(HALF_NS - 5);
    rx_clk = 1'b1;
    cfg_clk = 1'b1;
    #HALF_NS;
    rx_clk = 1'b0;
    cfg_clk = 1'b0;
    #5;
    scan_en = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // With the enable low every gated flop must hold its loaded value, of
  // which some differ from their D input, so a gate that passed the edge
  // would show.
  task automatic check_low(int gate);
    int flops;
    int loaded;
    int would_load;
    int shown;
    logic value;
    flops = 0;
    loaded = 0;
    would_load = 0;
    shown = 0;
    for (int entry = 0; entry < entries; entry++) begin
      if (entry_gate[entry] != gate || !entry_gated[entry]) continue;
      flops++;
      value = held[entry_chain[entry]][entry_place[entry]];
      if (entry_d_low[entry] >= 0 && entry_d_low[entry] != entry_low[entry]) would_load++;
      if (value !== logic'(entry_low[entry])) begin
        loaded++;
        if (shown++ < SHOWN) begin
          $display("  %s loaded %0b, held %0d", entry_name[entry], value, entry_low[entry]);
        end
      end
    end
    checks++;
    if (loaded == 0 && would_load > 0) begin
      $display("  enable low   %4d of %4d flops held, %0d with D different   pass", flops, flops, would_load);
    end else begin
      failures++;
      $display("  enable low   %4d of %4d flops held, %0d with D different   FAIL  %0d loaded",
               flops - loaded, flops, would_load, loaded);
    end
  endtask

  // With the enable high every gated flop whose D is known must take it,
  // and some of them change.
  task automatic check_high(int gate);
    int flops;
    int known;
    int wrong;
    int changed;
    int shown;
    logic value;
    flops = 0;
    known = 0;
    wrong = 0;
    changed = 0;
    shown = 0;
    for (int entry = 0; entry < entries; entry++) begin
      if (entry_gate[entry] != gate || !entry_gated[entry]) continue;
      flops++;
      value = seen[entry_chain[entry]][entry_place[entry]];
      if (value !== logic'(entry_high[entry])) changed++;
      if (entry_d_high[entry] < 0) continue;
      known++;
      if (value !== logic'(entry_d_high[entry])) begin
        wrong++;
        if (shown++ < SHOWN) begin
          $display("  %s took %0b, D %0d", entry_name[entry], value, entry_d_high[entry]);
        end
      end
    end
    checks++;
    if (wrong == 0 && changed > 0) begin
      $display("  enable high  %4d of %4d flops took D, %0d changed   pass", known, flops, changed);
    end else begin
      failures++;
      $display("  enable high  %4d of %4d flops took D, %0d changed   FAIL  %0d differ from D",
               known - wrong, flops, changed, wrong);
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    failures = 0;
    checks = 0;
    rx_clk = 1'b0;
    cfg_clk = 1'b0;
    rx_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = '0;
    read_lengths();
    read_gates();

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

    // Every gate's enable low in one capture and high in the next. Each
    // shift unloads the previous capture while loading the next state.
    prepare(1'b0);
    shift();
    capture();
    prepare(1'b1);
    shift();
    held = seen;
    capture();
    clear();
    shift();

    for (int gate = 0; gate < gates; gate++) begin
      $display("gate %0d  %-7s  %4d flops  %s", gate, gate_on_cfg[gate] ? "cfg_clk" : "rx_clk",
               gate_flops[gate], gate_name[gate]);
      check_low(gate);
      check_high(gate);
    end

    if (failures == 0) begin
      $display("CAPTURE PASS %0d checks on %0d clock gates", checks, gates);
    end else begin
      $display("CAPTURE FAIL %0d of %0d checks", failures, checks);
    end
    $finish;
  end

endmodule
