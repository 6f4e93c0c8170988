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
  // Range masks
  // ==========================================================================

  // Bits at and above an address, from a 16 x 16 split of the address so
  // that each bit is one AND-OR of two small decodes.
  function automatic logic [255:0] at_or_above(input logic [7:0] address);
    logic [15:0] row_above;
    logic [15:0] row_equal;
    logic [15:0] column_from;
    for (int n = 0; n < 16; n++) begin
      row_above[n]   = n[3:0] > address[7:4];
      row_equal[n]   = n[3:0] == address[7:4];
      column_from[n] = n[3:0] >= address[3:0];
    end
    for (int j = 0; j < 256; j++) begin
      at_or_above[j] = row_above[j / 16] | (row_equal[j / 16] & column_from[j % 16]);
    end
  endfunction

  function automatic logic [255:0] at_or_below(input logic [7:0] address);
    logic [15:0] row_below;
    logic [15:0] row_equal;
    logic [15:0] column_to;
    for (int n = 0; n < 16; n++) begin
      row_below[n] = n[3:0] < address[7:4];
      row_equal[n] = n[3:0] == address[7:4];
      column_to[n] = n[3:0] <= address[3:0];
    end
    for (int j = 0; j < 256; j++) begin
      at_or_below[j] = row_below[j / 16] | (row_equal[j / 16] & column_to[j % 16]);
    end
  endfunction

  // ==========================================================================
  // Symbol capture
  // ==========================================================================

  write_state_t state;
  logic [5:0]   pending_bits;
  logic         pending_hit;
  logic         pending_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_bits <= 6'd0;
      pending_hit  <= 1'b0;
      pending_last <= 1'b0;
    end else if (sym_valid) begin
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
  always_ff @(posedge clk or negedge rst_n) begin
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
  always_ff @(posedge clk or negedge rst_n) begin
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

  assign read_grant = word_request & (read_pointer != release_pointer) & (state == IDLE) & port_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 8'd0;
      read_pointer  <= 8'd0;
      stored        <= 8'd0;
    end else begin
      if (write_header || write_symbol || write_marker) begin
        write_pointer <= write_pointer + 8'd1;
        stored        <= stored + 8'd1;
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
  always_ff @(posedge clk or negedge rst_n) begin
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

  logic         erasure_clk;
  logic [255:0] erasure;
  logic [255:0] write_select;
  logic [255:0] lead_range;
  logic [7:0]   range_first;

  // The symbols of a burst sit at consecutive addresses, so the leading
  // guard of a hit is one circular address range ending at the hit itself.
  assign range_first  = write_pointer - lead_span;
  assign write_select = 256'd1 << write_pointer;
  assign lead_range   = (range_first <= write_pointer)
                      ? (at_or_above(range_first) & at_or_below(write_pointer))
                      : (at_or_above(range_first) | at_or_below(write_pointer));

  brx_clock_gate u_erasure_gate (
    .clk         (clk),
    .enable      (write_symbol),
    .test_enable (test_enable),
    .gated_clk   (erasure_clk)
  );

  always_ff @(posedge erasure_clk) begin
    for (int j = 0; j < 256; j++) begin
      erasure[j] <= (write_select[j] ? erased : erasure[j]) | (pending_hit & lead_range[j]);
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
