// Stream port registers with a skid entry behind a registered ready.
module dcmp_link_in
  import dcmp_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,          // core reset, asserted asynchronously
  input  logic                  scan_en,

  // STREAM PORT
  input  logic                  strm_valid,
  output logic                  strm_ready,
  input  logic [BEAT_BITS-1:0]  strm_data,
  input  logic                  strm_first,

  // SLICES
  input  logic [SLICES-1:0]     slice_ready,
  output logic                  slices_ready,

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

  // HANDSHAKE
  logic ready;
  logic main_valid;
  logic skid_valid;
  logic accept;
  logic load_main;
  logic load_skid;
  logic skid_next;

  // The reset term stops transfers at once, before the local reset register has caught up.
  assign strm_ready = ready & rst_n;
  assign accept = strm_valid & strm_ready;

  assign load_main = skid_valid ? beat_take : (accept & (~main_valid | beat_take));
  assign load_skid = accept & main_valid & ~beat_take;
  assign skid_next = load_skid | (skid_valid & ~beat_take);

  // strm_valid arrives late in the cycle, so it enables no clock gate. Each register's gate opens
  // whenever a beat could be accepted into it, and strm_valid selects the beat or the old value
  // last. A beat taken while rst_n is low is never marked valid.
  logic open_main;
  logic open_skid;

  assign open_main = skid_valid ? beat_take : (ready & (~main_valid | beat_take));
  assign open_skid = ready & main_valid & ~beat_take;

  always_ff @(posedge clk) begin
    if (rst) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready <= 1'b0;
      slices_ready <= 1'b0;
    end else begin
      main_valid <= load_main | (main_valid & ~beat_take);
      skid_valid <= skid_next;
      ready <= slices_ready & ~skid_next;
      slices_ready <= &slice_ready;
    end
  end

  assign beat_valid = main_valid;

  // BEAT REGISTERS
  logic                 main_clk;
  logic                 skid_clk;
  logic [BEAT_BITS-1:0] skid_data;
  logic                 skid_first;

  dcmp_clock_gate u_gate_main (
    .clk         (clk),
    .enable      (open_main),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  dcmp_clock_gate u_gate_skid (
    .clk         (clk),
    .enable      (open_skid),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge main_clk) begin
    if (skid_valid) begin
      beat_data <= skid_data;
      beat_first <= skid_first;
    end else begin
      beat_data <= strm_valid ? strm_data : beat_data;
      beat_first <= strm_valid ? strm_first : beat_first;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= strm_valid ? strm_data : skid_data;
    skid_first <= strm_valid ? strm_first : skid_first;
  end

endmodule
