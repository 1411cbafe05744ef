// Checks bound inside the RTL, for the bench's RTL runs only.
package dcmp_rtl_checks_pkg;
  import dcmp_pkg::*;

  // TOTALS OF A RUN
  int fill_peak [LANES];
  int fill_mark = ROW_FIFO_WORDS - 3;
  int skips;
  int rewinds;
  int skips_whole;
  int skips_slice_22;
  int skips_top_4;
  int flagged_slice_22 [2];       // codes the mutant flags otherwise: decoded, then dropped
  int flagged_top_4 [2];
  int credit_waits;
  int credit_wait_run;
  int credit_wait_limit = NORTH_DEPTH - 2;  // cycles of the credit loop
  int failures;

  function automatic void check_fail(input string message);
    failures++;
    if (failures <= 10)
      $display("RTL CHECK FAIL: %s", message);
  endfunction

endpackage

// ROW FIFO, STRIPE END
module dcmp_lane_checks
  import dcmp_pkg::*;
  import dcmp_rtl_checks_pkg::*;
(
  input logic                       clk,
  input logic                       rst,
  input logic                       start,
  input logic [ROW_BITS-1:0]        lane,

  // ROW FIFO
  input logic [8:0]                 fifo_words,
  input logic                       fifo_write,

  // DECODER
  input logic                       fire,
  input logic                       escape_hit,
  input logic                       code_in_beat,
  input logic [4:0]                 beat_cap,
  input logic [7:0]                 beat_left,
  input logic [4:0]                 escape_shift,

  // EXPANDER
  input logic                       pop,
  input logic                       drop,
  input logic                       head_crossed,
  input logic                       dropped_crossed,

  // ALIGNER
  input logic                       settle,
  input logic [7:0]                 count,
  input logic [1:0]                 beat_words,
  input logic [1:0]                 replay_left,
  input logic [2*WORD_BITS-1:0]     bits,
  input logic [3*WORD_BITS-1:0]     replay_words
);

  typedef struct packed {
    logic original;
    logic slice_22;
    logic top_4;
  } crossing_t;

  crossing_t codes [$];
  crossing_t dropped;
  crossing_t decoded;
  bit        reset_seen = 1'b0;
  int        fill;

  // Crossing flags of the RTL and of the two mutants, as each would register them for this code.
  always_comb begin
    decoded.original = escape_hit ? beat_left < 8'(escape_shift) : !code_in_beat;
    decoded.slice_22 = escape_hit ? beat_left < 8'(escape_shift) : !(code_in_beat && beat_cap != 5'd10);
    decoded.top_4 = escape_hit ? {beat_left[7:1], 1'b0} < 8'(escape_shift) : !code_in_beat;
  end

  assign fill = int'(fifo_words) + int'(fifo_write);

  always @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
      codes.delete();
      dropped = '0;
    end else if (reset_seen) begin
      // ROW FIFO FILL
      if (fill > fill_peak[2'(lane)])
        fill_peak[2'(lane)] = fill;
      if (fill >= fill_mark)
        check_fail($sformatf("%m: row FIFO at %0d words, full mark %0d", fill, fill_mark));

      // CODE FLAGS
      // Each code leaves the expander's queue once, in the order the decoder took it.
      if (pop) begin
        if (codes.size() == 0) begin
          check_fail($sformatf("%m: expander popped a code that the decoder never took"));
        end else begin
          if (codes[0].original != head_crossed)
            check_fail($sformatf("%m: crossing flag of the popped code differs from the decoder's"));
          if (drop && !start) begin
            dropped = dropped | codes[0];
            flagged_slice_22[1] += int'(codes[0].slice_22 != codes[0].original);
            flagged_top_4[1] += int'(codes[0].top_4 != codes[0].original);
          end
          void'(codes.pop_front());
        end
      end
      if (fire) begin
        codes.push_back(decoded);
        flagged_slice_22[0] += int'(decoded.slice_22 != decoded.original);
        flagged_top_4[0] += int'(decoded.top_4 != decoded.original);
      end
      if (start)
        dropped = '0;

      // STRIPE END
      // A skip drops the bits up to the beat boundary, and a rewind replays the words taken since the last
      // boundary. Both resume on the same bit when every word since that boundary is still whole in the
      // register, and a mutant that rewinds instead of skipping must find the words so.
      if (settle) begin
        if (dropped.original != dropped_crossed)
          check_fail($sformatf("%m: dropped codes' crossing differs from the expander's"));
        if (dropped_crossed) begin
          rewinds++;
        end else begin
          logic [2*WORD_BITS-1:0] kept;
          logic                   whole;

          skips++;
          skips_slice_22 += int'(dropped.slice_22);
          skips_top_4 += int'(dropped.top_4);
          kept = bits << beat_left;
          whole = replay_left == '0 && int'(count) >= WORD_BITS * int'(beat_words);
          if (whole) begin
            skips_whole++;
            for (int word = 0; word < int'(beat_words); word++) begin
              if (kept[2*WORD_BITS-1-WORD_BITS*word -: WORD_BITS] != replay_words[WORD_BITS*word +: WORD_BITS])
                check_fail($sformatf("%m: word %0d after the skip differs from its replay word", word));
            end
          end else if (dropped.slice_22 || dropped.top_4) begin
            check_fail($sformatf("%m: a mutant rewinds from %0d bits with %0d words since the boundary", count,
                                 beat_words));
          end
        end
      end
    end
  end

endmodule

// CREDITS
// The lane sends at two credits with none returning, where a lane that needed three would wait. This must
// happen only within the credit loop's cycles after pix_ready was low.
module dcmp_credit_checks
  import dcmp_pkg::*;
  import dcmp_rtl_checks_pkg::*;
(
  input logic                                 clk,
  input logic                                 rst,
  input logic [LANES-1:0][$clog2(NORTH_DEPTH+1)-1:0] credit,
  input logic [LANES-1:0]                     credit_return,
  input logic                                 port_ready
);

  bit reset_seen = 1'b0;
  int ready_run = 0;

  // ready_run counts the cycles up to this one in which pix_ready was high.
  always @(posedge clk) begin
    ready_run = port_ready ? ready_run + 1 : 0;
    if (rst) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      for (int k = 0; k < LANES; k++) begin
        if (credit[k] == 2 && !credit_return[k]) begin
          credit_waits++;
          if (ready_run > credit_wait_run)
            credit_wait_run = ready_run;
          if (ready_run >= credit_wait_limit)
            check_fail($sformatf("%m: lane %0d at 2 credits with none returned after pix_ready was high %0d cycles", k,
                                 ready_run));
        end
      end
    end
  end

endmodule

// REPORT
module dcmp_rtl_checks_report
  import dcmp_pkg::*;
  import dcmp_rtl_checks_pkg::*;
;

  initial begin
    void'($value$plusargs("check_fill_mark=%d", fill_mark));
    void'($value$plusargs("check_credit_run=%d", credit_wait_limit));
  end

  final begin
    $display("rtl checks: row FIFO peak %0d, %0d, %0d words in lanes 0, 1, 2, full mark %0d", fill_peak[0], fill_peak[1],
             fill_peak[2], fill_mark);
    $display("rtl checks: %0d stripe ends rewound and %0d skipped, %0d of them with the next beat's words whole",
             rewinds, skips, skips_whole);
    $display("rtl checks: slice 22 flags %0d codes, %0d dropped, rewinds at %0d skips; top 4 flags %0d, %0d dropped, rewinds at %0d",
             flagged_slice_22[0], flagged_slice_22[1], skips_slice_22, flagged_top_4[0], flagged_top_4[1], skips_top_4);
    $display("rtl checks: %0d lane-cycles at 2 credits with none returned, at most %0d cycles after pix_ready was low, limit %0d",
             credit_waits, credit_wait_run, credit_wait_limit);
    $display("rtl checks: %0d failures", failures);
  end

endmodule

// BINDINGS
bind dcmp_lane dcmp_lane_checks u_rtl_checks (
  .clk             (clk),
  .rst             (rst_q),
  .start           (start),
  .lane            (first_row),
  .fifo_words      (u_above.words_q),
  .fifo_write      (u_above.write_valid_q),
  .fire            (u_decode.fire_code || u_decode.fire_escape),
  .escape_hit      (u_decode.escape_hit),
  .code_in_beat    (u_decode.code_in_beat),
  .beat_cap        (u_decode.beat_cap),
  .beat_left       (beat_left),
  .escape_shift    (u_decode.escape_shift_q),
  .pop             (u_expand.pop),
  .drop            (u_expand.drop),
  .head_crossed    (u_expand.queue_crossed_q[0]),
  .dropped_crossed (u_expand.dropped_crossed),
  .settle          (settle),
  .count           (u_aligner.count_q),
  .beat_words      (u_aligner.beat_word_q),
  .replay_left     (u_aligner.replay_left_q),
  .bits            (u_aligner.bits_q),
  .replay_words    (u_aligner.replay_word)
);

bind dcmp_slice_out dcmp_credit_checks u_rtl_checks (
  .clk           (clk),
  .rst           (rst),
  .credit        ({gen_lane[2].credit, gen_lane[1].credit, gen_lane[0].credit}),
  .credit_return (credit_return),
  .port_ready    (dcmp_tb.pix_ready)
);

bind dcmp_tb dcmp_rtl_checks_report u_rtl_checks_report ();
