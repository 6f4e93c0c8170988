// ============================================================================
// fourstate_tb.sv
// Control outputs known after reset, four-state
// ============================================================================

`timescale 1ns/1ps

module fourstate_tb;

  localparam real RX_HALF_NS  = 3.4875;
  localparam real CFG_HALF_NS = 10.0;

  logic        rx_clk;
  logic        cfg_clk;
  logic        rx_rst_n;
  logic        cfg_rst_n;
  logic [7:0]  scan_out;

  logic        smp0_valid;
  logic        smp0_ready;
  logic [11:0] smp0_i;
  logic [11:0] smp0_q;
  logic        smp0_start;
  logic        smp0_end;
  logic        smp1_valid;
  logic        smp1_ready;
  logic        byte0_valid;
  logic        byte0_ready;
  logic [7:0]  byte0_data;
  logic        byte0_erasure;
  logic        byte0_cw_start;
  logic        byte0_cw_end;
  logic [23:0] byte0_timestamp;
  logic        byte1_valid;
  logic        byte1_ready;
  logic [7:0]  byte1_data;
  logic        byte1_erasure;
  logic        byte1_cw_start;
  logic        byte1_cw_end;
  logic [23:0] byte1_timestamp;
  logic        w_req_valid;
  logic        w_req_write;
  logic [2:0]  w_req_hop;
  logic [7:0]  w_req_addr;
  logic [31:0] w_req_wdata;
  logic        e_req_valid;
  logic        e_req_write;
  logic [2:0]  e_req_hop;
  logic [7:0]  e_req_addr;
  logic [31:0] e_req_wdata;
  logic        e_rsp_valid;
  logic        e_rsp_error;
  logic [31:0] e_rsp_rdata;
  logic [23:0] e_ts;

  glaze_brx dut (
    .rx_clk          (rx_clk),
    .cfg_clk         (cfg_clk),
    .rx_rst_n        (rx_rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (8'd0),
    .scan_out        (scan_out),
    .smp0_valid      (smp0_valid),
    .smp0_ready      (smp0_ready),
    .smp0_i          (smp0_i),
    .smp0_q          (smp0_q),
    .smp0_start      (smp0_start),
    .smp0_end        (smp0_end),
    .smp0_profile    (4'd0),
    .smp1_valid      (smp1_valid),
    .smp1_ready      (smp1_ready),
    .smp1_i          (12'd0),
    .smp1_q          (12'd0),
    .smp1_start      (1'b0),
    .smp1_end        (1'b0),
    .smp1_profile    (4'd0),
    .byte0_valid     (byte0_valid),
    .byte0_ready     (byte0_ready),
    .byte0_data      (byte0_data),
    .byte0_erasure   (byte0_erasure),
    .byte0_cw_start  (byte0_cw_start),
    .byte0_cw_end    (byte0_cw_end),
    .byte0_timestamp (byte0_timestamp),
    .byte1_valid     (byte1_valid),
    .byte1_ready     (byte1_ready),
    .byte1_data      (byte1_data),
    .byte1_erasure   (byte1_erasure),
    .byte1_cw_start  (byte1_cw_start),
    .byte1_cw_end    (byte1_cw_end),
    .byte1_timestamp (byte1_timestamp),
    .w_req_valid     (w_req_valid),
    .w_req_write     (w_req_write),
    .w_req_hop       (w_req_hop),
    .w_req_addr      (w_req_addr),
    .w_req_wdata     (w_req_wdata),
    .w_rsp_valid     (1'b0),
    .w_rsp_error     (1'b0),
    .w_rsp_rdata     (32'd0),
    .e_req_valid     (e_req_valid),
    .e_req_write     (e_req_write),
    .e_req_hop       (e_req_hop),
    .e_req_addr      (e_req_addr),
    .e_req_wdata     (e_req_wdata),
    .e_rsp_valid     (e_rsp_valid),
    .e_rsp_error     (e_rsp_error),
    .e_rsp_rdata     (e_rsp_rdata),
    .w_ts            (24'h123456),
    .e_ts            (e_ts)
  );

  initial begin
    rx_clk = 1'b0;
    forever #(RX_HALF_NS) rx_clk = ~rx_clk;
  end

  initial begin
    cfg_clk = 1'b0;
    #5.1;
    forever #(CFG_HALF_NS) cfg_clk = ~cfg_clk;
  end

  // --------------------------------------------------------------------------
  // Case: the inputs that it leaves unknown
  // --------------------------------------------------------------------------

  string case_name;
  bit    unknown_request;
  bit    unknown_sample;
  bit    unknown_ready;

  task automatic read_case();
    string path;
    string word;
    int    fd;
    unknown_request = 1'b0;
    unknown_sample = 1'b0;
    unknown_ready = 1'b0;
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "fourstate_clean";
    end
    path = {"tests/cases/", case_name, ".txt"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("FOURSTATE FAIL cannot open %s", path);
      $finish;
    end
    while ($fscanf(fd, "%s", word) == 1) begin
      if (word == "w_req_valid") unknown_request = 1'b1;
      if (word == "smp0_valid") unknown_sample = 1'b1;
      if (word == "byte0_ready") unknown_ready = 1'b1;
    end
    $fclose(fd);
  endtask

  // --------------------------------------------------------------------------
  // Check
  // --------------------------------------------------------------------------

  int  errors;
  bit  judging;

  function automatic bit known(logic value);
    return value === 1'b0 || value === 1'b1;
  endfunction

  always @(posedge rx_clk) begin
    if (judging) begin
      if (!known(smp0_ready) || !known(smp1_ready) || !known(byte0_valid) || !known(byte1_valid)
          || !known(byte0_cw_start) || !known(byte0_cw_end) || !known(byte1_cw_start)
          || !known(byte1_cw_end)) begin
        errors++;
        if (errors < 10) begin
          $display("%t unknown: smp_ready %b%b byte_valid %b%b cw0 %b%b cw1 %b%b", $realtime,
                   smp0_ready, smp1_ready, byte0_valid, byte1_valid, byte0_cw_start,
                   byte0_cw_end, byte1_cw_start, byte1_cw_end);
        end
      end
    end
  end

  always @(posedge cfg_clk) begin
    if (judging && (!known(e_req_valid) || !known(e_rsp_valid))) begin
      errors++;
      if (errors < 10) begin
        $display("%t unknown: e_req_valid %b e_rsp_valid %b", $realtime, e_req_valid, e_rsp_valid);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  task automatic request(bit write, logic [7:0] addr, logic [31:0] data);
    @(negedge cfg_clk);
    w_req_valid = 1'b1;
    w_req_write = write;
    w_req_addr = addr;
    w_req_wdata = data;
    @(negedge cfg_clk);
    w_req_valid = unknown_request ? 1'bx : 1'b0;
    repeat (20) @(negedge cfg_clk);
  endtask

  initial begin
    $timeformat(-9, 2, " ns", 10);
    read_case();
    errors = 0;
    judging = 1'b0;
    rx_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    w_req_valid = 1'b0;
    w_req_write = 1'b0;
    w_req_hop = 3'd0;
    w_req_addr = 8'd0;
    w_req_wdata = 32'd0;
    smp0_valid = 1'b0;
    smp0_i = 12'd0;
    smp0_q = 12'd0;
    smp0_start = 1'b0;
    smp0_end = 1'b0;
    smp1_valid = 1'b0;
    byte0_ready = 1'b1;
    byte1_ready = 1'b1;

    // judged from the point where reset has acted in both domains
    repeat (6) @(posedge cfg_clk);
    judging = 1'b1;
    repeat (4) @(posedge cfg_clk);
    #1.9;
    rx_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (10) @(posedge cfg_clk);

    // a short burst, a write and a read
    request(1'b1, 8'h02, 32'h1234_5678);
    request(1'b0, 8'h02, 32'd0);
    request(1'b0, 8'h00, 32'd0);
    if (unknown_ready) begin
      byte0_ready = 1'bx;
    end
    for (int n = 0; n < 40; n++) begin
      @(negedge rx_clk);
      smp0_valid = unknown_sample ? 1'bx : 1'b1;
      smp0_i = (n % 3 == 0) ? 12'h400 : 12'hC00;
      smp0_q = (n % 2 == 0) ? 12'h400 : 12'hC00;
      smp0_start = n == 0;
      smp0_end = n == 39;
      @(posedge rx_clk);
      for (int wait_edges = 0; wait_edges < 100 && smp0_ready !== 1'b1; wait_edges++) begin
        @(posedge rx_clk);
      end
    end
    @(negedge rx_clk);
    smp0_valid = 1'b0;
    repeat (3000) @(posedge rx_clk);

    if (errors == 0) begin
      $display("FOURSTATE PASS case %s", case_name);
    end else begin
      $display("FOURSTATE FAIL case %s: %0d cycles with an unknown control output", case_name, errors);
    end
    $finish;
  end

endmodule
