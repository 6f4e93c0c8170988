// ============================================================================
// brx_symbol_store.sv
// Symbol memory ring, erasure register and release
// ============================================================================

module brx_symbol_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // decided symbols
  input  logic        sym_valid,
  input  logic [5:0]  sym_bits,
  input  logic        sym_hit,
  input  logic        sym_first,
  input  logic        sym_last,

  // burst snapshot
  input  logic [7:0]  brst_lead,
  input  logic [7:0]  brst_trail,
  input  logic [2:0]  brst_modulation,
  input  logic [7:0]  brst_cw_length,
  input  logic [23:0] brst_timestamp,

  output logic        overflow,

  // packer side
  input  logic        word_request,
  output logic        word_grant,
  output logic        word_valid,
  output logic [31:0] word_data,
  output logic        word_erasure,

  // symbol memory
  output logic        mem_enable,
  output logic        mem_write,
  output logic [7:0]  mem_addr,
  output logic [31:0] mem_wdata,
  output logic [31:0] mem_wmask,
  input  logic [31:0] mem_rdata
);

  // Room checks on the number of stored words. The ring never holds more
  // than 255 words, so equal pointers always mean empty, and the last word
  // is kept for the truncation marker.
  localparam logic [7:0] HEADER_LIMIT = 8'd252;
  localparam logic [7:0] SYMBOL_LIMIT = 8'd253;

  typedef enum logic [1:0] {
    IDLE,
    HEADER,
    SYMBOL
  } write_state_t;

  // ==========================================================================
  // Symbol capture
  // ==========================================================================

  write_state_t state;
  logic [5:0]   pending_bits;
  logic         pending_hit;
  logic         pending_last;
  logic         pending_clk;

  brx_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (sym_valid | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_bits <= 6'd0;
      pending_hit  <= 1'b0;
      pending_last <= 1'b0;
    end else begin
      pending_bits <= sym_bits;
      pending_hit  <= sym_hit;
      pending_last <= sym_last;
    end
  end

  // burst bank
  logic        burst_clk;
  logic [7:0]  burst_lead;
  logic [7:0]  burst_trail;
  logic [2:0]  burst_bit_count;
  logic [31:0] burst_header;

  brx_clock_gate u_burst_gate (
    .clk         (clk),
    .enable      (sym_valid & sym_first),
    .test_enable (test_enable),
    .gated_clk   (burst_clk)
  );

  always_ff @(posedge burst_clk) begin
    burst_lead      <= brst_lead;
    burst_trail     <= brst_trail;
    burst_bit_count <= brst_modulation + 3'd2;
    burst_header    <= {brst_cw_length, brst_timestamp};
  end

  // ==========================================================================
  // Write sequence
  // ==========================================================================

  logic [7:0]   write_pointer;
  logic [7:0]   read_pointer;
  logic [7:0]   release_pointer;
  logic [7:0]   stored;
  logic         read_last;
  logic         burst_open;
  logic [7:0]   symbol_index;
  logic [7:0]   trail_left;
  logic         port_free;
  logic         header_step;
  logic         symbol_step;
  logic         write_header;
  logic         write_symbol;
  logic         write_marker;
  logic         read_grant;
  logic         marking;
  logic         erased;
  logic [7:0]   lead_span;

  // no access in the cycle after a read
  assign port_free    = ~read_last;
  assign header_step  = (state == HEADER) & port_free;
  assign symbol_step  = (state == SYMBOL) & port_free;
  assign write_header = header_step & (stored <= HEADER_LIMIT);
  assign write_symbol = symbol_step & burst_open & (stored <= SYMBOL_LIMIT);
  assign write_marker = symbol_step & burst_open & (stored > SYMBOL_LIMIT);

  assign erased    = pending_hit | (trail_left != 8'd0);
  assign lead_span = (symbol_index < burst_lead) ? symbol_index : burst_lead;

  // Every write-side load falls in a header or symbol step, but the exact
  // conditions take the room compare. The gate opens outside IDLE, and the
  // exact conditions stay on the hold multiplexers.
  logic write_clk;

  brx_clock_gate u_write_gate (
    .clk         (clk),
    .enable      ((state != IDLE) | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else if (sym_valid && sym_first) begin
      state <= HEADER;
    end else if (sym_valid || header_step) begin
      state <= SYMBOL;
    end else if (symbol_step) begin
      state <= IDLE;
    end
  end

  // A symbol outside an open burst is dropped. The burst closes at its last
  // symbol or its marker, and a header without room never opens it.
  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_open <= 1'b0;
    end else if (header_step) begin
      burst_open <= write_header;
    end else if (write_marker || (write_symbol && pending_last)) begin
      burst_open <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow <= 1'b0;
    end else begin
      overflow <= (header_step & ~write_header) | write_marker;
    end
  end

  // position in the burst, saturating above every guard
  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_index <= 8'd0;
      trail_left   <= 8'd0;
    end else if (header_step) begin
      symbol_index <= 8'd0;
      trail_left   <= 8'd0;
    end else if (write_symbol) begin
      symbol_index <= (symbol_index == 8'd255) ? 8'd255 : symbol_index + 8'd1;
      if (pending_hit) begin
        trail_left <= burst_trail;
      end else if (trail_left != 8'd0) begin
        trail_left <= trail_left - 8'd1;
      end
    end
  end

  // ==========================================================================
  // Pointers and release
  // ==========================================================================

  // A read waits while a leading-guard marking is in flight. The release
  // pointer moves with the hit's write, two cycles before the marking reaches
  // the erasure register.
  assign read_grant = word_request & (read_pointer != release_pointer) & (state == IDLE) & port_free & ~marking;

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 8'd0;
    end else if (mem_write) begin
      write_pointer <= write_pointer + 8'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= 8'd0;
      stored       <= 8'd0;
    end else begin
      if (mem_write) begin
        stored <= stored + 8'd1;
      end else if (read_grant) begin
        stored <= stored - 8'd1;
      end
      if (read_grant) begin
        read_pointer <= read_pointer + 8'd1;
      end
    end
  end

  // Symbol i is released once symbol i + L is stored, and a whole burst once
  // it has ended. A header releases everything before it and itself.
  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      release_pointer <= 8'd0;
    end else if (write_header || write_marker || (write_symbol && pending_last)) begin
      release_pointer <= write_pointer + 8'd1;
    end else if (write_symbol && symbol_index >= burst_lead) begin
      release_pointer <= write_pointer + 8'd1 - burst_lead;
    end
  end

  // ==========================================================================
  // Erasure register
  // ==========================================================================

  // The symbols of a burst sit at consecutive addresses, so the leading guard
  // of a hit is one circular address range ending at the hit itself. The
  // range is set over three cycles: end points, row and column masks of a
  // 16 x 16 split, then the OR into the register.
  logic         erasure_clk;
  logic [255:0] erasure;
  logic [255:0] write_select;
  logic [255:0] from_first;
  logic [255:0] to_last;
  logic [255:0] lead_range;
  logic [8:0]   lead_difference;
  logic [7:0]   range_first;
  logic [7:0]   range_last;
  logic         range_wraps;
  logic         mark_points;
  logic         mark_masks;
  logic [15:1]  first_row_above;
  logic [15:1]  first_row_equal;
  logic [14:0]  first_column_from;
  logic [13:0]  last_row_below;
  logic [15:0]  last_row_equal;
  logic [15:1]  last_column_to;
  logic [15:0]  above_mask;
  logic [15:0]  equal_mask;
  logic [15:0]  from_mask;
  logic [15:0]  below_mask;
  logic [15:0]  to_mask;
  logic         masks_wrap;
  logic         points_stale;
  logic         masks_stale;
  logic         points_clk;
  logic         masks_clk;

  // The borrow is set exactly when the range wraps past address 0.
  assign lead_difference = {1'b0, write_pointer} - {1'b0, lead_span};
  assign marking         = mark_points | mark_masks;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_points <= 1'b0;
      mark_masks  <= 1'b0;
    end else begin
      mark_points <= write_symbol & pending_hit;
      mark_masks  <= mark_points;
    end
  end

  // The end points follow the write pointer, the burst index and the lead
  // setting, and the masks follow the end points. Each bank is clocked only
  // in the cycle after its inputs can have moved, so it holds the same value
  // as a bank loaded on every cycle. Both flags reset to 1 because a test
  // mode reset moves the pointers without a clock edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      points_stale <= 1'b1;
      masks_stale  <= 1'b1;
    end else begin
      points_stale <= mem_write | header_step | (sym_valid & sym_first);
      masks_stale  <= points_stale;
    end
  end

  brx_clock_gate u_points_gate (
    .clk         (clk),
    .enable      (points_stale | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (points_clk)
  );

  brx_clock_gate u_masks_gate (
    .clk         (clk),
    .enable      (masks_stale | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (masks_clk)
  );

  // end points
  always_ff @(posedge points_clk) begin
    range_first <= lead_difference[7:0];
    range_last  <= write_pointer;
    range_wraps <= lead_difference[8];
  end

  // Row and column masks. Each register holds a distinct function of the
  // end points: row 0 is never above the first row nor row 15 below the
  // last, column 15 is always from the first column and column 0 always to
  // the last, so those four mask bits are constants. Row 0 equals the first
  // row exactly when row 1 is above it, and row 14 is below the last row
  // exactly when row 15 equals it, so each of those two pairs shares one
  // register.
  always_ff @(posedge masks_clk) begin
    for (int n = 0; n < 16; n++) begin
      last_row_equal[n] <= n[3:0] == range_last[7:4];
    end
    for (int n = 1; n < 16; n++) begin
      first_row_equal[n] <= n[3:0] == range_first[7:4];
      first_row_above[n] <= n[3:0] > range_first[7:4];
      last_column_to[n]  <= n[3:0] <= range_last[3:0];
    end
    for (int n = 0; n < 15; n++) begin
      first_column_from[n] <= n[3:0] >= range_first[3:0];
    end
    for (int n = 0; n < 14; n++) begin
      last_row_below[n] <= n[3:0] < range_last[7:4];
    end
    masks_wrap <= range_wraps;
  end

  assign above_mask = {first_row_above, 1'b0};
  assign equal_mask = {first_row_equal, first_row_above[1]};
  assign from_mask  = {1'b1, first_column_from};
  assign below_mask = {1'b0, last_row_equal[15], last_row_below};
  assign to_mask    = {last_column_to, 1'b1};

  // range from the masks
  always_comb begin
    for (int j = 0; j < 256; j++) begin
      from_first[j] = above_mask[j / 16] | (equal_mask[j / 16] & from_mask[j % 16]);
      to_last[j]    = below_mask[j / 16] | (last_row_equal[j / 16] & to_mask[j % 16]);
      lead_range[j] = masks_wrap ? (from_first[j] | to_last[j]) : (from_first[j] & to_last[j]);
    end
  end

  assign write_select = 256'd1 << write_pointer;

  brx_clock_gate u_erasure_gate (
    .clk         (clk),
    .enable      (write_symbol | mark_masks),
    .test_enable (test_enable),
    .gated_clk   (erasure_clk)
  );

  always_ff @(posedge erasure_clk) begin
    for (int j = 0; j < 256; j++) begin
      erasure[j] <= (write_select[j] ? erased : erasure[j]) | (mark_masks & lead_range[j]);
    end
  end

  // ==========================================================================
  // Memory port and read pipeline
  // ==========================================================================

  logic [31:0] symbol_word;
  logic        read_delayed;
  logic        erasure_delayed;

  // symbol word: [10] marker, [9] last, [8:6] bit count, [5:0] bits
  assign symbol_word = write_marker
                     ? 32'h0000_0400
                     : {21'd0, 1'b0, pending_last, burst_bit_count, pending_bits};

  assign mem_enable = write_header | write_symbol | write_marker | read_grant;
  assign mem_write  = write_header | write_symbol | write_marker;
  assign mem_addr   = mem_write ? write_pointer : read_pointer;
  assign mem_wdata  = write_header ? burst_header : symbol_word;
  assign mem_wmask  = 32'hFFFF_FFFF;

  assign word_grant = read_grant;
  assign word_data  = mem_rdata;

  // Read data is used two cycles after the read, on a multicycle path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_last       <= 1'b0;
      read_delayed    <= 1'b0;
      erasure_delayed <= 1'b0;
      word_erasure    <= 1'b0;
    end else begin
      read_last       <= read_grant;
      read_delayed    <= read_last;
      erasure_delayed <= erasure[read_pointer];
      word_erasure    <= erasure_delayed;
    end
  end

  assign word_valid = read_delayed;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (sym_valid) begin
      assert (state == IDLE) else $error("brx_symbol_store: symbol while the previous one is pending");
    end
    if (sym_valid && sym_first) begin
      assert (!burst_open) else $error("brx_symbol_store: burst start before the previous burst ended");
    end
  end

endmodule
