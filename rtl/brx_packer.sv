// ============================================================================
// brx_packer.sv
// Symbol bits to bytes and codeword halves
// ============================================================================

module brx_packer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  // symbol store
  output logic             word_request,
  input  logic             word_grant,
  input  logic             word_valid,
  input  logic [31:0]      word_data,
  input  logic             word_erasure,

  // byte memory writes
  output logic             write_request,
  input  logic             write_grant,
  output logic [7:0]       write_address,
  output logic             write_lane,
  output logic [8:0]       write_byte,

  // codeword halves
  output logic [1:0]       half_complete,
  output logic [7:0]       half0_length,
  output logic [7:0]       half1_length,
  output logic [23:0]      half0_timestamp,
  output logic [23:0]      half1_timestamp,
  input  logic             half_free,
  input  logic             half_free_index
);

  typedef enum logic [1:0] {
    FETCH,
    WAIT,
    DRAIN
  } pack_state_t;

  pack_state_t state;
  logic        expect_header;
  logic        is_marker;
  logic        is_symbol;
  logic        take_header;

  // The word after a burst's last symbol or marker is always a header, so
  // the memory words carry no type field.
  assign is_marker   = word_data[10];
  assign take_header = word_valid & expect_header;
  assign is_symbol   = word_valid & ~expect_header & ~is_marker;

  assign word_request = (state == FETCH);

  // ==========================================================================
  // Burst header
  // ==========================================================================

  logic        header_clk;
  logic [7:0]  burst_cw_length;
  logic [23:0] burst_timestamp;

  brx_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (take_header),
    .test_enable (test_enable),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    burst_cw_length <= word_data[31:24];
    burst_timestamp <= word_data[23:0];
  end

  // ==========================================================================
  // Bit assembly
  // ==========================================================================

  logic [13:0] bit_buffer;
  logic [3:0]  bit_count;
  logic        buffer_erasure;
  logic        burst_end;
  logic        truncated;
  logic        byte_pending;
  logic [7:0]  pending_data;
  logic        pending_erasure;

  logic [13:0] merged_buffer;
  logic [3:0]  merged_count;
  logic        merged_erasure;
  logic        byte_ready;

  // the buffer is left-aligned and zero past bit_count
  assign merged_buffer  = bit_buffer | ({word_data[5:0], 8'd0} >> bit_count);
  assign merged_count   = bit_count + {1'b0, word_data[8:6]};
  assign merged_erasure = buffer_erasure | word_erasure;
  assign byte_ready     = merged_count >= 4'd8;

  // ==========================================================================
  // Codeword writes
  // ==========================================================================

  logic       cw_open;
  logic [7:0] cw_count;
  logic       fill_half;
  logic       drain_step;
  logic       pad_step;
  logic       fill_step;
  logic       close_full;
  logic       close_short;
  logic       burst_done;

  // A new codeword needs a free half. Holding the byte stops the reads from
  // the symbol store until the output stage frees one.
  assign write_request = (state == DRAIN) & byte_pending & (cw_open | ~half_complete[fill_half]);
  assign write_address = {fill_half, cw_count[7:1]};
  assign write_lane    = cw_count[0];
  assign write_byte    = {pending_erasure, pending_data};

  // end of burst, one step per cycle once no byte is pending
  assign drain_step  = (state == DRAIN) & ~byte_pending;
  assign pad_step    = drain_step & burst_end & (bit_count != 4'd0);
  assign fill_step   = drain_step & burst_end & (bit_count == 4'd0) & truncated & cw_open;
  assign close_short = drain_step & burst_end & (bit_count == 4'd0) & ~truncated & cw_open;
  assign burst_done  = drain_step & burst_end & (bit_count == 4'd0) & ~cw_open;
  assign close_full  = write_grant & (cw_count == burst_cw_length - 8'd1);

  // Word and burst end loads take the memory data and the drain decode, too
  // deep for an enable. Both gates below open on a registered superset, and
  // the exact conditions stay on the hold multiplexers.
  logic bits_clk;
  logic count_clk;

  brx_clock_gate u_bits_gate (
    .clk         (clk),
    .enable      (word_valid | burst_end | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (bits_clk)
  );

  brx_clock_gate u_count_gate (
    .clk         (clk),
    .enable      ((state == DRAIN) | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= FETCH;
    end else begin
      case (state)
        FETCH: begin
          if (word_grant) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (take_header) begin
            state <= FETCH;
          end else if (word_valid) begin
            state <= DRAIN;
          end
        end
        default: begin
          if (drain_step && (burst_done || !burst_end)) begin
            state <= FETCH;
          end
        end
      endcase
    end
  end

  always_ff @(posedge bits_clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_header <= 1'b1;
      burst_end     <= 1'b0;
      truncated     <= 1'b0;
    end else if (take_header) begin
      expect_header <= 1'b0;
    end else if (word_valid) begin
      burst_end <= is_marker | word_data[9];
      truncated <= is_marker;
    end else if (burst_done) begin
      expect_header <= 1'b1;
      burst_end     <= 1'b0;
      truncated     <= 1'b0;
    end
  end

  always_ff @(posedge bits_clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_buffer     <= 14'd0;
      bit_count      <= 4'd0;
      buffer_erasure <= 1'b0;
    end else if (is_symbol && byte_ready) begin
      bit_buffer     <= {merged_buffer[5:0], 8'd0};
      bit_count      <= merged_count - 4'd8;
      buffer_erasure <= word_erasure & (merged_count != 4'd8);
    end else if (is_symbol) begin
      bit_buffer     <= merged_buffer;
      bit_count      <= merged_count;
      buffer_erasure <= merged_erasure;
    end else if (pad_step) begin
      bit_buffer     <= 14'd0;
      bit_count      <= 4'd0;
      buffer_erasure <= 1'b0;
    end
  end

  // A truncated burst erases its partial byte and fills the open codeword.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_pending <= 1'b0;
    end else if ((is_symbol && byte_ready) || pad_step || fill_step) begin
      byte_pending <= 1'b1;
    end else if (write_grant) begin
      byte_pending <= 1'b0;
    end
  end

  always_ff @(posedge bits_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_data    <= 8'd0;
      pending_erasure <= 1'b0;
    end else if (is_symbol && byte_ready) begin
      pending_data    <= merged_buffer[13:6];
      pending_erasure <= merged_erasure;
    end else if (pad_step) begin
      pending_data    <= bit_buffer[13:6];
      pending_erasure <= buffer_erasure | truncated;
    end else if (fill_step) begin
      pending_data    <= 8'd0;
      pending_erasure <= 1'b1;
    end
  end

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      cw_open   <= 1'b0;
      cw_count  <= 8'd0;
      fill_half <= 1'b0;
    end else if (close_full || close_short) begin
      cw_open   <= 1'b0;
      cw_count  <= 8'd0;
      fill_half <= ~fill_half;
    end else if (write_grant) begin
      cw_open   <= 1'b1;
      cw_count  <= cw_count + 8'd1;
    end
  end

  // ==========================================================================
  // Half bookkeeping
  // ==========================================================================

  logic [7:0] close_length;

  assign close_length = close_full ? burst_cw_length : cw_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_complete <= 2'b00;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if ((close_full || close_short) && fill_half == h[0]) begin
          half_complete[h] <= 1'b1;
        end else if (half_free && half_free_index == h[0]) begin
          half_complete[h] <= 1'b0;
        end
      end
    end
  end

  logic half0_clk;
  logic half1_clk;

  brx_clock_gate u_half0_gate (
    .clk         (clk),
    .enable      (((close_full | close_short) & ~fill_half) | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (half0_clk)
  );

  brx_clock_gate u_half1_gate (
    .clk         (clk),
    .enable      (((close_full | close_short) & fill_half) | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (half1_clk)
  );

  // Reset so that byte_timestamp is known before the first codeword. The
  // reset term holds the gates open for a reset that is low from power-up.
  always_ff @(posedge half0_clk or negedge rst_n) begin
    if (!rst_n) begin
      half0_length    <= 8'd0;
      half0_timestamp <= 24'd0;
    end else begin
      half0_length    <= close_length;
      half0_timestamp <= burst_timestamp;
    end
  end

  always_ff @(posedge half1_clk or negedge rst_n) begin
    if (!rst_n) begin
      half1_length    <= 8'd0;
      half1_timestamp <= 24'd0;
    end else begin
      half1_length    <= close_length;
      half1_timestamp <= burst_timestamp;
    end
  end

endmodule
