// Header decoder and credit-based beat distribution along the spine.
module dcmp_distributor
  import dcmp_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // BEATS FROM THE BEAT BUFFER
  input  logic                              beat_valid,
  input  logic [BEAT_BITS-1:0]              beat_data,
  input  logic                              beat_first,
  output logic                              beat_take,

  // SLICES
  output logic [SLICES-1:0]                 in_valid,
  output logic [1:0][2:0]                   half_lane,     // west and east half of the spine
  output logic [1:0][BEAT_BITS-1:0]         half_data,
  input  logic [SLICES-1:0]                 in_credit,

  // ERRORS
  output logic                              lane_error,
  output logic                              group_error
);

  localparam int ENTRY_BITS = 6;
  localparam int LIST_BITS = (HEADER_ENTRIES - 1) * ENTRY_BITS;   // entries after the current one

  // Slice s sits in column s mod 4, so columns 0 and 1 form the west half.
  function automatic logic slice_half(int s);
    return ((s % 4) / 2) != 0;
  endfunction

  logic rst;

  always_ff @(posedge clk) begin
    rst <= ~rst_n;
  end

  // CREDITS
  // A beat sent in cycle t is in the slice's input entry at t + 2 and written into the word buffer
  // by t + 5. Its credit can be used again at t + 8, which is just in time for two credits at the
  // spacing of four payload beats. Another register on the spine or on the return path would
  // stall the link at that spacing.
  logic [SLICES-1:0]      credit_return;
  logic [SLICES-1:0][1:0] credit;
  logic [SLICES-1:0]      has_credit;

  for (genvar s = 0; s < SLICES; s++) begin : gen_credit
    assign has_credit[s] = credit[s] != 2'd0;
  end

  // HEADER LIST
  // The current entry is held decoded. The list behind it shifts up as beats go and fills with
  // end marks from below.
  logic                   locked;          // a beat with strm_first taken since reset
  logic                   list_live;       // the current entry names a payload beat
  logic [LIST_BITS-1:0]   entry_list;
  logic [SLICES-1:0]      head_slice;
  logic [2:0]             head_lane;
  logic                   head_drop;
  logic                   head_credit;
  logic                   take_header;
  logic                   send;
  logic                   drop;
  logic                   advance;
  logic [ENTRY_BITS-1:0]  next_entry;

  assign head_credit = (head_slice & has_credit) != '0;
  assign take_header = beat_valid & (beat_first | (locked & ~list_live));
  assign send = beat_valid & ~beat_first & list_live & ~head_drop & head_credit;
  assign drop = beat_valid & ~beat_first & list_live & head_drop;
  assign advance = take_header | send | drop;

  // Until the first beat with strm_first after reset, every beat is taken and skipped. Only a header
  // sets list_live, so locked need not enter this term.
  assign beat_take = beat_valid & (~list_live | beat_first | head_drop | head_credit);

  assign next_entry = take_header ? beat_data[BEAT_BITS-1 -: ENTRY_BITS] :
                                    entry_list[LIST_BITS-1 -: ENTRY_BITS];

  logic list_clk;

  dcmp_clock_gate u_gate_list (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (list_clk)
  );

  always_ff @(posedge list_clk) begin
    if (take_header) begin
      entry_list <= beat_data[BEAT_BITS-1-ENTRY_BITS -: LIST_BITS];
    end else begin
      entry_list <= {entry_list[LIST_BITS-ENTRY_BITS-1:0], HEADER_END};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      locked <= 1'b0;
      list_live <= 1'b0;
      head_slice <= '0;
      head_lane <= '0;
      head_drop <= 1'b0;
    end else if (advance) begin
      locked <= 1'b1;
      list_live <= next_entry != HEADER_END;
      head_slice <= SLICES'(1) << next_entry[5:3];
      head_lane <= next_entry[2:0];
      head_drop <= int'(next_entry[2:0]) >= LANES;
    end
  end

  // SPINE REGISTERS
  for (genvar h = 0; h < 2; h++) begin : gen_half
    logic [SLICES-1:0] members;
    logic              half_send;
    logic              half_clk;

    for (genvar s = 0; s < SLICES; s++) begin : gen_member
      assign members[s] = slice_half(s) == (h != 0);
    end

    assign half_send = send & ((head_slice & members) != '0);

    dcmp_clock_gate u_gate (
      .clk         (clk),
      .enable      (half_send),
      .test_enable (scan_en),
      .gated_clk   (half_clk)
    );

    logic [2:0]           lane;
    logic [BEAT_BITS-1:0] data;

    always_ff @(posedge half_clk) begin
      lane <= head_lane;
      data <= beat_data;
    end

    assign half_lane[h] = lane;
    assign half_data[h] = data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= '0;
      credit_return <= '0;
      credit <= {SLICES{2'd2}};
      lane_error <= 1'b0;
      group_error <= 1'b0;
    end else begin
      in_valid <= send ? head_slice : '0;
      credit_return <= in_credit;
      for (int s = 0; s < SLICES; s++) begin
        credit[s] <= credit[s] - 2'(send & head_slice[s]) + 2'(credit_return[s]);
      end
      lane_error <= drop;
      group_error <= beat_valid & beat_first & list_live;
    end
  end

endmodule
