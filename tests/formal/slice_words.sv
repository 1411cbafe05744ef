// Word path of dcmp_slice: input buffer, word buffer and refill, wired as in the slice.
module slice_words
  import dcmp_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst,
  input  logic                                    scan_en,

  // BEATS
  input  logic                                    in_valid,
  input  logic [2:0]                              in_lane,
  input  logic [BEAT_BITS-1:0]                    in_data,
  output logic                                    in_credit,

  // LANES
  input  logic [LANES-1:0]                        word_room,
  input  logic [LANES-1:0][7:0]                   word_level,
  output logic [LANES-1:0]                        word_grant,
  output logic [LANES-1:0]                        word_valid,
  output logic [WORD_BITS-1:0]                    word_data
);

  logic [LANES-1:0][$clog2(QUEUE_WORDS):0] write_ptr;
  logic [LANES-1:0][$clog2(QUEUE_WORDS):0] read_ptr;
  logic                                    buffer_write;
  logic [6:0]                              buffer_write_addr;
  logic [WORD_BITS-1:0]                    buffer_write_data;
  logic                                    buffer_read;
  logic [6:0]                              buffer_read_addr;
  logic [WORD_BITS-1:0]                    buffer_read_data;

  dcmp_slice_in u_slice_in (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .in_valid     (in_valid),
    .in_lane      (in_lane),
    .in_data      (in_data),
    .in_credit    (in_credit),
    .write_ptr    (write_ptr),
    .read_ptr     (read_ptr),
    .buffer_write (buffer_write),
    .buffer_addr  (buffer_write_addr),
    .buffer_data  (buffer_write_data)
  );

  dcmp_rf_128x64 u_word_buffer (
    .clk          (clk),
    .write_enable (buffer_write),
    .write_addr   (buffer_write_addr),
    .write_data   (buffer_write_data),
    .read_enable  (buffer_read),
    .read_addr    (buffer_read_addr),
    .read_data    (buffer_read_data)
  );

  dcmp_refill u_refill (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .write_ptr    (write_ptr),
    .read_ptr     (read_ptr),
    .buffer_read  (buffer_read),
    .buffer_addr  (buffer_read_addr),
    .buffer_data  (buffer_read_data),
    .word_room    (word_room),
    .word_level   (word_level),
    .word_grant   (word_grant),
    .word_valid   (word_valid),
    .word_data    (word_data)
  );

endmodule
