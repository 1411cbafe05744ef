// Pixel gather from the slices into the pixel FIFOs at the north pins.
module dcmp_gatherer
  import dcmp_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // SLICES, pixel lane i = LANES * slice + lane
  input  logic [PIX_LANES-1:0]                  out_valid,
  input  logic [PIX_LANES-1:0][DOSE_BITS-1:0]   out_dose,
  input  logic [PIX_LANES-1:0][ROW_BITS-1:0]    out_row,
  output logic [PIX_LANES-1:0]                  out_credit,

  // PIXEL PORT
  output logic [PIX_LANES-1:0]                  pix_valid,
  input  logic                                  pix_ready,
  output logic [PIX_LANES-1:0][DOSE_BITS-1:0]   pix_dose,
  output logic [PIX_LANES-1:0][ROW_BITS-1:0]    pix_row
);

  localparam int PIXEL_BITS = ROW_BITS + DOSE_BITS;
  localparam int INDEX_BITS = $clog2(NORTH_DEPTH);

  typedef logic [PIXEL_BITS-1:0] pixel_t;

  logic rst;

  always_ff @(posedge clk) begin
    rst <= ~rst_n;
  end

  for (genvar i = 0; i < PIX_LANES; i++) begin : gen_lane

    // SPINE REGISTER
    logic   spine_valid;
    pixel_t spine_pixel;
    logic   spine_clk;

    dcmp_clock_gate u_gate_spine (
      .clk         (clk),
      .enable      (out_valid[i]),
      .test_enable (scan_en),
      .gated_clk   (spine_clk)
    );

    always_ff @(posedge spine_clk) begin
      spine_pixel <= {out_row[i], out_dose[i]};
    end

    // FIFO ENTRIES
    // Every pixel is written at the write index, also when it goes straight on to the head, so
    // the entry write never depends on pix_ready.
    logic [INDEX_BITS-1:0]         write_index;
    logic                          write_wrap;
    logic [INDEX_BITS-1:0]         read_index;
    logic                          read_wrap;
    pixel_t [NORTH_DEPTH-1:0]      entry;
    logic                          stored;

    for (genvar e = 0; e < NORTH_DEPTH; e++) begin : gen_entry
      logic   entry_clk;
      pixel_t pixel;

      dcmp_clock_gate u_gate (
        .clk         (clk),
        .enable      (spine_valid & (write_index == INDEX_BITS'(e))),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        pixel <= spine_pixel;
      end

      assign entry[e] = pixel;
    end

    assign stored = (write_index != read_index) | (write_wrap != read_wrap);

    // HEAD
    // pix_ready arrives late in the cycle, so it enables no clock gate and reaches only the last
    // select ahead of plain flops. The head's gate opens whenever a pixel is available, and a hold
    // mux on take keeps the head while the port stalls.
    logic   head_valid;
    pixel_t head_pixel;
    pixel_t next_pixel;
    logic   available;
    logic   take;
    logic   load;
    logic   head_clk;

    assign available = stored | spine_valid;
    assign take = pix_ready | ~head_valid;
    assign load = available & take;
    assign next_pixel = stored ? entry[read_index] : spine_pixel;

    dcmp_clock_gate u_gate_head (
      .clk         (clk),
      .enable      (available),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
      head_pixel <= take ? next_pixel : head_pixel;
    end

    // POINTERS AND CREDITS
    // A credit returns when its pixel enters the head. The loop is six cycles: slice output
    // register, spine register, head load, credit register, spine credit register, and the slice's
    // credit input register feeding its registered ready. NORTH_DEPTH holds two more entries than
    // that, so a lane keeps one pixel a cycle while pix_ready is high.
    logic                  head_credit;
    logic [INDEX_BITS-1:0] write_step;
    logic [INDEX_BITS-1:0] read_step;

    logic [INDEX_BITS-1:0] read_if_ready;
    logic [INDEX_BITS-1:0] read_if_stalled;
    logic                  wrap_if_ready;
    logic                  wrap_if_stalled;

    assign write_step = (write_index == INDEX_BITS'(NORTH_DEPTH - 1)) ? '0 : write_index + 1'b1;
    assign read_step = (read_index == INDEX_BITS'(NORTH_DEPTH - 1)) ? '0 : read_index + 1'b1;

    // The read pointer's next value is formed from flops for both values of pix_ready, which then
    // chooses between them.
    assign read_if_ready = available ? read_step : read_index;
    assign read_if_stalled = (available & ~head_valid) ? read_step : read_index;
    assign wrap_if_ready = read_wrap ^ (available & (read_step == '0));
    assign wrap_if_stalled = read_wrap ^ (available & ~head_valid & (read_step == '0));

    always_ff @(posedge clk) begin
      if (rst) begin
        spine_valid <= 1'b0;
        write_index <= '0;
        write_wrap <= 1'b0;
        read_index <= '0;
        read_wrap <= 1'b0;
        head_valid <= 1'b0;
        head_credit <= 1'b0;
        out_credit[i] <= 1'b0;
      end else begin
        spine_valid <= out_valid[i];
        if (spine_valid) begin
          write_index <= write_step;
          write_wrap <= write_wrap ^ (write_step == '0);
        end
        read_index <= pix_ready ? read_if_ready : read_if_stalled;
        read_wrap <= pix_ready ? wrap_if_ready : wrap_if_stalled;
        head_valid <= available | (head_valid & ~pix_ready);
        head_credit <= load;
        out_credit[i] <= head_credit;
      end
    end

    // The port comes from the head flop alone, so no reset pin reaches it through logic in test mode.
    assign pix_valid[i] = head_valid;
    assign pix_row[i] = head_pixel[PIXEL_BITS-1 -: ROW_BITS];
    assign pix_dose[i] = head_pixel[DOSE_BITS-1:0];
  end

endmodule
