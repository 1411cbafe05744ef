// Beat buffer in the spine between the stream port registers and the distributor.
module dcmp_beat_buffer
  import dcmp_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // BEAT FROM THE SOUTH PINS
  input  logic                  port_valid,
  input  logic [BEAT_BITS-1:0]  port_data,
  input  logic                  port_first,
  output logic                  credit_return,

  // BEAT TO THE DISTRIBUTOR
  output logic                  beat_valid,
  output logic [BEAT_BITS-1:0]  beat_data,
  output logic                  beat_first,
  input  logic                  beat_take
);

  logic rst;

  always_ff @(posedge clk) begin
    rst <= ~rst_n;
  end

  // POINTERS
  // Both pointers are one-hot, so an entry is chosen by one register bit.
  logic [LINK_DEPTH-1:0] write_select;
  logic [LINK_DEPTH-1:0] read_select;
  logic [LINK_DEPTH-1:0] held;              // entry holds a beat
  logic [LINK_DEPTH-1:0] written;
  logic [LINK_DEPTH-1:0] taken;

  assign written = port_valid ? write_select : '0;
  assign taken = beat_take ? read_select : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_select <= LINK_DEPTH'(1);
      read_select <= LINK_DEPTH'(1);
      held <= '0;
      credit_return <= 1'b0;
    end else begin
      write_select <= port_valid ? {write_select[LINK_DEPTH-2:0], write_select[LINK_DEPTH-1]} : write_select;
      read_select <= beat_take ? {read_select[LINK_DEPTH-2:0], read_select[LINK_DEPTH-1]} : read_select;
      held <= (held | written) & ~taken;
      credit_return <= beat_take;
    end
  end

  // ENTRIES
  // The write pointer alone opens an entry's gate, and port_valid selects the new beat last, so every
  // wire from the south pins ends at a flop.
  logic [LINK_DEPTH-1:0][BEAT_BITS-1:0] entry_data;
  logic [LINK_DEPTH-1:0]                entry_first;

  for (genvar e = 0; e < LINK_DEPTH; e++) begin : gen_entry
    logic                 entry_clk;
    logic [BEAT_BITS-1:0] data;
    logic                 first;

    dcmp_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_select[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= port_valid ? port_data : data;
      first <= port_valid ? port_first : first;
    end

    assign entry_data[e] = data;
    assign entry_first[e] = first;
  end

  // HEAD
  assign beat_valid = (held & read_select) != '0;
  assign beat_first = (entry_first & read_select) != '0;

  always_comb begin
    beat_data = '0;
    for (int e = 0; e < LINK_DEPTH; e++) begin
      beat_data = beat_data | (read_select[e] ? entry_data[e] : '0);
    end
  end

endmodule
