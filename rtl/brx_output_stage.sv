// ============================================================================
// brx_output_stage.sv
// Byte memory reads and byte stream
// ============================================================================

module brx_output_stage (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  // codeword halves
  input  logic [1:0]       half_complete,
  input  logic [7:0]       half0_length,
  input  logic [7:0]       half1_length,
  input  logic [23:0]      half0_timestamp,
  input  logic [23:0]      half1_timestamp,
  output logic             half_free,
  output logic             half_free_index,

  // byte memory reads
  output logic             read_request,
  input  logic             read_grant,
  output logic [7:0]       read_address,
  input  logic [17:0]      read_data,

  // byte stream
  output logic             byte_valid,
  input  logic             byte_ready,
  output logic [7:0]       byte_data,
  output logic             byte_erasure,
  output logic             byte_cw_start,
  output logic             byte_cw_end,
  output logic [23:0]      byte_timestamp
);

  typedef struct packed {
    logic       first;
    logic       last;
    logic       single;
    logic       half;
    logic [8:0] upper;
    logic [8:0] lower;
  } entry_t;

  // ==========================================================================
  // Word reads
  // ==========================================================================

  logic       read_half;
  logic [6:0] read_word;
  logic [1:0] fetched;
  logic [7:0] read_length;
  logic       last_word;
  logic [1:0] fifo_count;
  logic       read_delayed;
  logic       read_captured;
  logic [3:0] tag_delayed;
  logic [3:0] tag_captured;
  logic       credit;

  assign read_length  = read_half ? half1_length : half0_length;
  assign last_word    = read_word == read_length[7:1] - {6'd0, ~read_length[0]};
  assign read_address = {read_half, read_word};

  // two word slots, counting the reads still in flight
  assign credit       = ({1'b0, fifo_count} + {2'd0, read_delayed} + {2'd0, read_captured}) < 3'd2;
  assign read_request = half_complete[read_half] & ~fetched[read_half] & credit;

  logic read_clk;

  // The grant is too deep for a gate enable. The gate opens while either
  // half is complete, and the grant stays on the hold multiplexer.
  brx_clock_gate u_read_gate (
    .clk         (clk),
    .enable      ((half_complete != 2'b00) | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_half <= 1'b0;
      read_word <= 7'd0;
    end else if (read_grant && last_word) begin
      read_half <= ~read_half;
      read_word <= 7'd0;
    end else if (read_grant) begin
      read_word <= read_word + 7'd1;
    end
  end

  // A half stays fetched until its last byte leaves, so that a read ahead
  // never takes the same codeword twice.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetched <= 2'b00;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (read_grant && last_word && read_half == h[0]) begin
          fetched[h] <= 1'b1;
        end else if (half_free && half_free_index == h[0]) begin
          fetched[h] <= 1'b0;
        end
      end
    end
  end

  // tag: first word, last word, last word with one byte, half
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_delayed  <= 1'b0;
      read_captured <= 1'b0;
      tag_delayed   <= 4'd0;
      tag_captured  <= 4'd0;
    end else begin
      read_delayed  <= read_grant;
      read_captured <= read_delayed;
      tag_delayed   <= {read_word == 7'd0, last_word, last_word & read_length[0], read_half};
      tag_captured  <= tag_delayed;
    end
  end

  // ==========================================================================
  // Word slots
  // ==========================================================================

  entry_t entry0;
  entry_t entry1;
  logic   entry0_clk;
  logic   entry1_clk;
  logic   write_index;
  logic   read_index;
  logic   lane;
  entry_t head;
  logic   load;
  logic   pop;

  brx_clock_gate u_entry0_gate (
    .clk         (clk),
    .enable      (read_captured & ~write_index),
    .test_enable (test_enable),
    .gated_clk   (entry0_clk)
  );

  brx_clock_gate u_entry1_gate (
    .clk         (clk),
    .enable      (read_captured & write_index),
    .test_enable (test_enable),
    .gated_clk   (entry1_clk)
  );

  // capture two cycles after the read, on the multicycle path
  always_ff @(posedge entry0_clk) begin
    entry0 <= {tag_captured, read_data};
  end

  always_ff @(posedge entry1_clk) begin
    entry1 <= {tag_captured, read_data};
  end

  assign head = read_index ? entry1 : entry0;
  assign load = (fifo_count != 2'd0) & (~byte_valid | byte_ready);
  assign pop  = load & (lane | head.single);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_count  <= 2'd0;
      write_index <= 1'b0;
      read_index  <= 1'b0;
      lane        <= 1'b0;
    end else begin
      fifo_count <= fifo_count + {1'b0, read_captured} - {1'b0, pop};
      if (read_captured) begin
        write_index <= ~write_index;
      end
      if (pop) begin
        read_index <= ~read_index;
        lane       <= 1'b0;
      end else if (load) begin
        lane       <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Byte stream
  // ==========================================================================

  logic output_half;
  logic byte_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_valid <= 1'b0;
    end else if (load) begin
      byte_valid <= 1'b1;
    end else if (byte_ready) begin
      byte_valid <= 1'b0;
    end
  end

  // The load contains byte_ready, which must not reach a gate enable: it
  // would be captured at the gate about 0.7 ns ahead of the other port
  // flops. The gate opens while a word waits in the slots, and byte_ready
  // stays on the hold multiplexer, so the port timing is unchanged.
  brx_clock_gate u_byte_gate (
    .clk         (clk),
    .enable      ((fifo_count != 2'd0) | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (byte_clk)
  );

  always_ff @(posedge byte_clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_data      <= 8'd0;
      byte_erasure   <= 1'b0;
      byte_cw_start  <= 1'b0;
      byte_cw_end    <= 1'b0;
      output_half    <= 1'b0;
      byte_timestamp <= 24'd0;
    end else if (load) begin
      {byte_erasure, byte_data} <= lane ? head.upper : head.lower;
      byte_cw_start  <= head.first & ~lane;
      byte_cw_end    <= head.last & (lane | head.single);
      output_half    <= head.half;
      byte_timestamp <= head.half ? half1_timestamp : half0_timestamp;
    end
  end

  // The timestamp is registered with the byte. A half is complete, and its
  // timestamp written, before its first word is read, and it keeps that
  // timestamp until its last byte has left. The port is then driven from a
  // flop: through the half select, byte1_timestamp missed its output budget
  // by 0.07 ns on the first routed database.
  assign half_free       = byte_valid & byte_ready & byte_cw_end;
  assign half_free_index = output_half;

endmodule
