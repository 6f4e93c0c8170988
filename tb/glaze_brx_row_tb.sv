// ============================================================================
// glaze_brx_row_tb.sv
// Register chain across a row of three instances
// ============================================================================

`timescale 1ns/1ps

module glaze_brx_row_tb;

  localparam int  ROW          = 3;
  localparam real RX_HALF_NS   = 3.4875;
  localparam real CFG_HALF_NS  = 10.0;
  localparam int  TIMEOUT      = 60;
  localparam int  ADDR_ID      = 8'h00;
  localparam int  ADDR_SCRATCH = 8'h02;
  localparam int  ADDR_GUARD1  = 8'h21;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic rx_clk;
  logic cfg_clk;
  logic rx_rst_n;
  logic cfg_rst_n [ROW];

  initial begin
    rx_clk = 1'b0;
    forever begin
      #(RX_HALF_NS);
      rx_clk = ~rx_clk;
    end
  end

  initial begin
    cfg_clk = 1'b0;
    #4.321;
    forever begin
      #(CFG_HALF_NS);
      cfg_clk = ~cfg_clk;
    end
  end

  // --------------------------------------------------------------------------
  // Row
  // --------------------------------------------------------------------------

  // chain signal n enters instance n from the west; n = ROW leaves the row
  logic        req_valid [ROW + 1];
  logic        req_write [ROW + 1];
  logic [2:0]  req_hop   [ROW + 1];
  logic [7:0]  req_addr  [ROW + 1];
  logic [31:0] req_wdata [ROW + 1];
  logic        rsp_valid [ROW + 1];
  logic        rsp_error [ROW + 1];
  logic [31:0] rsp_rdata [ROW + 1];
  logic [23:0] ts        [ROW + 1];

  for (genvar n = 0; n < ROW; n++) begin : g_row
    logic [7:0]  scan_out;
    logic        smp_ready [2];
    logic        byte_valid [2];
    logic [7:0]  byte_data [2];
    logic        byte_erasure [2];
    logic        byte_cw_start [2];
    logic        byte_cw_end [2];
    logic [23:0] byte_timestamp [2];

    glaze_brx u_brx (
      .rx_clk          (rx_clk),
      .cfg_clk         (cfg_clk),
      .rx_rst_n        (rx_rst_n),
      .cfg_rst_n       (cfg_rst_n[n]),
      .scan_en         (1'b0),
      .test_mode       (1'b0),
      .scan_in         (8'd0),
      .scan_out        (scan_out),
      .smp0_valid      (1'b0),
      .smp0_ready      (smp_ready[0]),
      .smp0_i          (12'd0),
      .smp0_q          (12'd0),
      .smp0_start      (1'b0),
      .smp0_end        (1'b0),
      .smp0_profile    (4'd0),
      .smp1_valid      (1'b0),
      .smp1_ready      (smp_ready[1]),
      .smp1_i          (12'd0),
      .smp1_q          (12'd0),
      .smp1_start      (1'b0),
      .smp1_end        (1'b0),
      .smp1_profile    (4'd0),
      .byte0_valid     (byte_valid[0]),
      .byte0_ready     (1'b1),
      .byte0_data      (byte_data[0]),
      .byte0_erasure   (byte_erasure[0]),
      .byte0_cw_start  (byte_cw_start[0]),
      .byte0_cw_end    (byte_cw_end[0]),
      .byte0_timestamp (byte_timestamp[0]),
      .byte1_valid     (byte_valid[1]),
      .byte1_ready     (1'b1),
      .byte1_data      (byte_data[1]),
      .byte1_erasure   (byte_erasure[1]),
      .byte1_cw_start  (byte_cw_start[1]),
      .byte1_cw_end    (byte_cw_end[1]),
      .byte1_timestamp (byte_timestamp[1]),
      .w_req_valid     (req_valid[n]),
      .w_req_write     (req_write[n]),
      .w_req_hop       (req_hop[n]),
      .w_req_addr      (req_addr[n]),
      .w_req_wdata     (req_wdata[n]),
      .w_rsp_valid     (rsp_valid[n]),
      .w_rsp_error     (rsp_error[n]),
      .w_rsp_rdata     (rsp_rdata[n]),
      .e_req_valid     (req_valid[n + 1]),
      .e_req_write     (req_write[n + 1]),
      .e_req_hop       (req_hop[n + 1]),
      .e_req_addr      (req_addr[n + 1]),
      .e_req_wdata     (req_wdata[n + 1]),
      .e_rsp_valid     (rsp_valid[n + 1]),
      .e_rsp_error     (rsp_error[n + 1]),
      .e_rsp_rdata     (rsp_rdata[n + 1]),
      .w_ts            (ts[n]),
      .e_ts            (ts[n + 1])
    );
  end

  // --------------------------------------------------------------------------
  // East end: responses and requests that leave the row
  // --------------------------------------------------------------------------

  int          errors;
  int          requests;
  int          answers;
  bit          live;
  int          cfg_cycle;
  int          rx_cycle;
  int          responses_seen;
  bit          last_error;
  logic [31:0] last_rdata;
  int          left_row;
  bit          traffic_done;
  logic [2:0]  left_hop;
  logic [7:0]  left_addr;

  function automatic void fail(string message);
    errors++;
    $display("ERROR %t: %s", $realtime, message);
  endfunction

  always @(posedge cfg_clk) begin
    cfg_cycle++;
    if (live) begin
      if (rsp_valid[ROW] === 1'b1) begin
        responses_seen++;
        last_error = rsp_error[ROW];
        last_rdata = rsp_rdata[ROW];
      end else if (rsp_valid[ROW] !== 1'b0) begin
        fail("e_rsp_valid unknown at the east end");
      end
      if (req_valid[ROW] === 1'b1) begin
        left_row++;
        left_hop = req_hop[ROW];
        left_addr = req_addr[ROW];
      end
    end
  end

  // timestamp passes through every instance, one rx_clk register each
  always @(posedge rx_clk) begin
    rx_cycle++;
    ts[0] <= 24'(rx_cycle * 7);
    if (rx_cycle > ROW + 4 && ts[ROW] !== 24'((rx_cycle - ROW - 1) * 7)) begin
      fail($sformatf("timestamp %06h at the east end, expected %06h", ts[ROW],
                     24'((rx_cycle - ROW - 1) * 7)));
    end
  end

  // --------------------------------------------------------------------------
  // West end: the controller, one request outstanding
  // --------------------------------------------------------------------------

  logic [31:0] scratch [ROW];

  // Driven on the falling edge, so the rising edge that captures a request
  // never races it.
  task automatic send(int hop, bit write, logic [7:0] addr, logic [31:0] wdata, bit now);
    if (!now) begin
      @(negedge cfg_clk);
    end
    req_valid[0] = 1'b1;
    req_write[0] = write;
    req_hop[0]   = 3'(hop);
    req_addr[0]  = addr;
    req_wdata[0] = wdata;
    @(posedge cfg_clk);
    @(negedge cfg_clk);
    req_valid[0] = 1'b0;
  endtask

  task automatic transfer(int hop, bit write, logic [7:0] addr, logic [31:0] wdata, bit now,
                          output bit got, output bit error, output logic [31:0] rdata);
    int seen;
    seen = responses_seen;
    requests++;
    send(hop, write, addr, wdata, now);
    got = 1'b0;
    for (int n = 0; n < TIMEOUT; n++) begin
      @(posedge cfg_clk);
      if (responses_seen > seen) begin
        got = 1'b1;
        answers++;
        break;
      end
    end
    @(negedge cfg_clk);
    error = last_error;
    rdata = last_rdata;
    if (responses_seen > seen + 1) begin
      fail($sformatf("%0d responses to one request for instance %0d", responses_seen - seen, hop));
    end
  endtask

  task automatic expect_ok(int hop, bit write, logic [7:0] addr, logic [31:0] wdata,
                           logic [31:0] expected, bit now);
    bit          got;
    bit          error;
    logic [31:0] rdata;
    transfer(hop, write, addr, wdata, now, got, error, rdata);
    if (!got) begin
      fail($sformatf("no response from instance %0d to %s %02h", hop, write ? "write" : "read", addr));
    end else if (error) begin
      fail($sformatf("instance %0d answered %s %02h with error", hop, write ? "write" : "read", addr));
    end else if (!write && rdata !== expected) begin
      fail($sformatf("instance %0d read %02h: %08h, expected %08h", hop, addr, rdata, expected));
    end
  endtask

  task automatic expect_error(int hop, bit write, logic [7:0] addr, logic [31:0] wdata, bit now);
    bit          got;
    bit          error;
    logic [31:0] rdata;
    transfer(hop, write, addr, wdata, now, got, error, rdata);
    if (!got) begin
      fail($sformatf("no response from instance %0d in cfg reset", hop));
    end else if (!error) begin
      fail($sformatf("instance %0d answered without error in cfg reset", hop));
    end
  endtask

  task automatic read_id(int hop);
    bit          got;
    bit          error;
    logic [31:0] rdata;
    transfer(hop, 1'b0, ADDR_ID, 32'd0, 1'b0, got, error, rdata);
    if (!got || error || rdata[31:8] !== 24'h4252_03 || rdata[7:0] < 8'd16 || rdata[7:0] > 8'd28) begin
      fail($sformatf("instance %0d ID %b %b %08h", hop, got, error, rdata));
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    int left_before;
    $timeformat(-9, 3, " ns", 12);
    errors = 0;
    requests = 0;
    answers = 0;
    live = 1'b0;
    cfg_cycle = 0;
    rx_cycle = 0;
    responses_seen = 0;
    left_row = 0;
    ts[0] = 24'd0;
    req_valid[0] = 1'b0;
    req_write[0] = 1'b0;
    req_hop[0] = 3'd0;
    req_addr[0] = 8'd0;
    req_wdata[0] = 32'd0;
    rsp_valid[0] = 1'b0;
    rsp_error[0] = 1'b0;
    rsp_rdata[0] = 32'd0;
    rx_rst_n = 1'b0;
    for (int n = 0; n < ROW; n++) begin
      cfg_rst_n[n] = 1'b0;
    end

    repeat (6) @(posedge cfg_clk);
    #2.2;
    rx_rst_n = 1'b1;
    for (int n = 0; n < ROW; n++) begin
      cfg_rst_n[n] = 1'b1;
    end
    repeat (6) @(posedge cfg_clk);
    live = 1'b1;

    // every instance answers for itself
    for (int n = 0; n < ROW; n++) begin
      read_id(n);
      scratch[n] = 32'hA000_0000 + 32'(n) * 32'h0101_0101;
      expect_ok(n, 1'b1, ADDR_SCRATCH, scratch[n], 32'd0, 1'b0);
    end
    for (int n = 0; n < ROW; n++) begin
      expect_ok(n, 1'b0, ADDR_SCRATCH, 32'd0, scratch[n], 1'b0);
    end
    expect_ok(1, 1'b1, ADDR_GUARD1, 32'h0009_0007, 32'd0, 1'b0);

    // hop counts past the row leave it and are never answered
    for (int hop = ROW; hop < 8; hop++) begin
      bit          got;
      bit          error;
      logic [31:0] rdata;
      left_before = left_row;
      transfer(hop, 1'b0, 8'(hop), 32'd0, 1'b0, got, error, rdata);
      if (got) begin
        fail($sformatf("hop %0d past the row was answered", hop));
        answers--;
      end
      requests--;
      if (left_row != left_before + 1 || left_hop != 3'(hop - ROW) || left_addr != 8'(hop)) begin
        fail($sformatf("hop %0d left the row %0d times with hop %0d", hop, left_row - left_before, left_hop));
      end
    end

    // Middle instance in cfg reset with traffic passing in both directions.
    // A probe for it then lands on one of its first four edges after the
    // release, counted at instance 1 (the request spends two edges in
    // instance 0 on the way). The first three must be refused without
    // effect, and the fourth is a normal access.
    for (int offset = 0; offset < 24; offset++) begin
      int          probe_edge;
      int          seen;
      logic [31:0] probe_data;
      probe_edge = 1 + offset % 4;
      probe_data = 32'h5500_0000 + 32'(offset);
      traffic_done = 1'b0;
      fork
        begin
          repeat (offset) @(posedge cfg_clk);
          #(1.7 * (offset % 5));
          cfg_rst_n[1] = 1'b0;
          wait (traffic_done);
          repeat (4) @(posedge cfg_clk);
          seen = responses_seen;
          requests++;
          // instance 0 captures the probe on edge probe_edge - 2 after release
          if (probe_edge <= 2) begin
            if (probe_edge == 2) begin
              @(posedge cfg_clk);
            end
            send(1, 1'b1, ADDR_SCRATCH, probe_data, 1'b0);
            @(posedge cfg_clk);
            #3.3;
            cfg_rst_n[1] = 1'b1;
          end else begin
            @(posedge cfg_clk);
            #3.3;
            cfg_rst_n[1] = 1'b1;
            repeat (probe_edge - 3) @(posedge cfg_clk);
            send(1, 1'b1, ADDR_SCRATCH, probe_data, 1'b0);
          end
        end
        begin
          scratch[0] = scratch[0] + 32'd1;
          expect_ok(0, 1'b1, ADDR_SCRATCH, scratch[0], 32'd0, 1'b0);
          expect_ok(2, 1'b0, ADDR_SCRATCH, 32'd0, scratch[2], 1'b0);
          expect_ok(0, 1'b0, ADDR_SCRATCH, 32'd0, scratch[0], 1'b0);
          traffic_done = 1'b1;
        end
      join
      for (int n = 0; n < TIMEOUT && responses_seen == seen; n++) begin
        @(posedge cfg_clk);
      end
      if (responses_seen == seen) begin
        fail($sformatf("no response to the probe on edge %0d after release", probe_edge));
      end else begin
        answers++;
        if (probe_edge <= 3 && !last_error) begin
          fail($sformatf("probe on edge %0d after release answered without error", probe_edge));
        end
        if (probe_edge == 4 && last_error) begin
          fail("probe on the fourth edge after release answered with error");
        end
        if (probe_edge == 4 && !last_error) begin
          scratch[1] = probe_data;
        end
      end
      repeat (20) @(posedge cfg_clk);
      expect_ok(1, 1'b0, ADDR_SCRATCH, 32'd0, scratch[1], 1'b0);
      expect_ok(1, 1'b0, ADDR_GUARD1, 32'd0, 32'h0009_0007, 1'b0);
      expect_ok(2, 1'b0, ADDR_SCRATCH, 32'd0, scratch[2], 1'b0);
    end

    // requests for the middle instance while it is in reset
    cfg_rst_n[1] = 1'b0;
    repeat (4) @(posedge cfg_clk);
    expect_error(1, 1'b0, ADDR_SCRATCH, 32'd0, 1'b0);
    expect_error(1, 1'b1, ADDR_SCRATCH, 32'h6666_6666, 1'b0);
    expect_ok(2, 1'b0, ADDR_SCRATCH, 32'd0, scratch[2], 1'b0);
    #5.5;
    cfg_rst_n[1] = 1'b1;
    repeat (20) @(posedge cfg_clk);
    expect_ok(1, 1'b0, ADDR_SCRATCH, 32'd0, scratch[1], 1'b0);

    repeat (20) @(posedge cfg_clk);
    if (answers != requests) begin
      fail($sformatf("%0d of %0d requests answered", answers, requests));
    end
    $display("row: %0d requests, %0d answered", requests, answers);
    if (errors == 0) begin
      $display("ROW PASS");
    end else begin
      $display("ROW FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("ROW FAIL watchdog");
    $finish;
  end

endmodule
