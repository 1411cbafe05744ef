// Stream port registers at the south pins, sent to the spine against credits.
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

  // BEAT TO THE SPINE
  output logic                  port_valid,
  output logic [BEAT_BITS-1:0]  port_data,
  output logic                  port_first,
  input  logic                  credit_return   // registered in the spine
);

  localparam int CREDIT_BITS = $clog2(LINK_DEPTH + 1);

  logic rst;

  always_ff @(posedge clk) begin
    rst <= ~rst_n;
  end

  // HANDSHAKE
  logic ready_q;
  logic accept;

  // The reset term stops transfers at once, before the local reset register has caught up.
  assign strm_ready = ready_q & rst_n;
  assign accept = strm_valid & strm_ready;

  // CREDITS
  // strm_valid arrives late in the cycle, so the count and ready are formed for both outcomes from
  // registers, and accept picks one of them last.
  logic [CREDIT_BITS-1:0] credits;
  logic [CREDIT_BITS-1:0] credits_idle;     // no beat accepted
  logic [CREDIT_BITS-1:0] credits_taken;    // one beat accepted
  logic                   open_idle;
  logic                   open_taken;

  assign credits_idle = credits + CREDIT_BITS'(credit_return);
  assign credits_taken = credits_idle - CREDIT_BITS'(1);
  assign open_idle = slices_ready & (credits_idle != '0);
  assign open_taken = slices_ready & (credits_taken != '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= CREDIT_BITS'(LINK_DEPTH);
      ready_q <= 1'b0;
      port_valid <= 1'b0;
      slices_ready <= 1'b0;
    end else begin
      credits <= accept ? credits_taken : credits_idle;
      ready_q <= accept ? open_taken : open_idle;
      port_valid <= accept;
      slices_ready <= &slice_ready;
    end
  end

  // PORT REGISTERS
  // strm_valid enables no clock gate. The gate opens while a beat can be accepted, and strm_valid
  // selects the beat or the old value last.
  logic port_clk;

  dcmp_clock_gate u_gate_port (
    .clk         (clk),
    .enable      (ready_q),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= strm_valid ? strm_data : port_data;
    port_first <= strm_valid ? strm_first : port_first;
  end

endmodule
