// ============================================================================
// brx_byte_path.sv
// Symbol store, packer and output stage
// ============================================================================

module brx_byte_path (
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

  // byte stream
  output logic        byte_valid,
  input  logic        byte_ready,
  output logic [7:0]  byte_data,
  output logic        byte_erasure,
  output logic        byte_cw_start,
  output logic        byte_cw_end,
  output logic [23:0] byte_timestamp,

  output logic        overflow,

  // symbol memory
  output logic        sym_mem_enable,
  output logic        sym_mem_write,
  output logic [7:0]  sym_mem_addr,
  output logic [31:0] sym_mem_wdata,
  output logic [31:0] sym_mem_wmask,
  input  logic [31:0] sym_mem_rdata,

  // byte memory
  output logic        byte_mem_enable,
  output logic        byte_mem_write,
  output logic [7:0]  byte_mem_addr,
  output logic [31:0] byte_mem_wdata,
  output logic [31:0] byte_mem_wmask,
  // only the two byte lanes are read
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] byte_mem_rdata
  // verilator lint_on UNUSEDSIGNAL
);

  logic             word_request;
  logic             word_grant;
  logic             word_valid;
  logic [31:0]      word_data;
  logic             word_erasure;

  logic             write_request;
  logic             write_grant;
  logic [7:0]       write_address;
  logic             write_lane;
  logic [8:0]       write_byte;

  logic             read_request;
  logic             read_grant;
  logic [7:0]       read_address;

  logic [1:0]       half_complete;
  logic [7:0]       half0_length;
  logic [7:0]       half1_length;
  logic [23:0]      half0_timestamp;
  logic [23:0]      half1_timestamp;
  logic             half_free;
  logic             half_free_index;

  // ==========================================================================
  // Units
  // ==========================================================================

  brx_symbol_store u_store (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (test_enable),
    .sym_valid       (sym_valid),
    .sym_bits        (sym_bits),
    .sym_hit         (sym_hit),
    .sym_first       (sym_first),
    .sym_last        (sym_last),
    .brst_lead       (brst_lead),
    .brst_trail      (brst_trail),
    .brst_modulation (brst_modulation),
    .brst_cw_length  (brst_cw_length),
    .brst_timestamp  (brst_timestamp),
    .overflow        (overflow),
    .word_request    (word_request),
    .word_grant      (word_grant),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .word_erasure    (word_erasure),
    .mem_enable      (sym_mem_enable),
    .mem_write       (sym_mem_write),
    .mem_addr        (sym_mem_addr),
    .mem_wdata       (sym_mem_wdata),
    .mem_wmask       (sym_mem_wmask),
    .mem_rdata       (sym_mem_rdata)
  );

  brx_packer u_packer (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (test_enable),
    .word_request    (word_request),
    .word_grant      (word_grant),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .word_erasure    (word_erasure),
    .write_request   (write_request),
    .write_grant     (write_grant),
    .write_address   (write_address),
    .write_lane      (write_lane),
    .write_byte      (write_byte),
    .half_complete   (half_complete),
    .half0_length    (half0_length),
    .half1_length    (half1_length),
    .half0_timestamp (half0_timestamp),
    .half1_timestamp (half1_timestamp),
    .half_free       (half_free),
    .half_free_index (half_free_index)
  );

  brx_output_stage u_output (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (test_enable),
    .half_complete   (half_complete),
    .half0_length    (half0_length),
    .half1_length    (half1_length),
    .half0_timestamp (half0_timestamp),
    .half1_timestamp (half1_timestamp),
    .half_free       (half_free),
    .half_free_index (half_free_index),
    .read_request    (read_request),
    .read_grant      (read_grant),
    .read_address    (read_address),
    .read_data       ({byte_mem_rdata[24:16], byte_mem_rdata[8:0]}),
    .byte_valid      (byte_valid),
    .byte_ready      (byte_ready),
    .byte_data       (byte_data),
    .byte_erasure    (byte_erasure),
    .byte_cw_start   (byte_cw_start),
    .byte_cw_end     (byte_cw_end),
    .byte_timestamp  (byte_timestamp)
  );

  // ==========================================================================
  // Byte memory port
  // ==========================================================================

  logic byte_read_last;

  // Packer writes go first. Neither side may use the cycle after a read.
  assign write_grant = write_request & ~byte_read_last;
  assign read_grant  = read_request & ~write_request & ~byte_read_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_read_last <= 1'b0;
    end else begin
      byte_read_last <= read_grant;
    end
  end

  // byte lanes: {erasure, data} in [8:0] and [24:16]
  assign byte_mem_enable = write_grant | read_grant;
  assign byte_mem_write  = write_grant;
  assign byte_mem_addr   = write_grant ? write_address : read_address;
  assign byte_mem_wdata  = {7'd0, write_byte, 7'd0, write_byte};
  assign byte_mem_wmask  = write_lane ? 32'h01FF_0000 : 32'h0000_01FF;

endmodule
