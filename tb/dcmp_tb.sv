// Top-level testbench that replays the model's cases and checks every pixel at the port.
module dcmp_tb;

  import dcmp_pkg::*;

  // LIMITS
  localparam int META_WORDS = 70;
  localparam int MAX_WRITES = 4096;
  localparam int MAX_BEATS = 32768;
  localparam int MAX_HOLDS = 256;
  localparam int MAX_PIXELS = 1 << 20;
  localparam int MAX_FAILS = 10;
  localparam int RESET_GRACE = 4;           // edges of the power-up reset before the ports are judged
  localparam int PIXEL_RESET_EDGES = 2;     // edges after rst_core_n falls at which pix_valid may still be high
  localparam int READY_EDGE = 7;            // edge after rst_core_n rises at which the first beat can move
  localparam int SERVE_EDGE = 10;           // hclk edges after rst_core_n rises
  localparam int AHB_WAIT_LIMIT = 256;
  localparam int AHB_WAITS = 10;            // hreadyout low in one transfer
  localparam int BUSY_CLEAR_CYCLES = 32;    // last pixel to STATUS.BUSY clear
  localparam int STEADY_CYCLES = 64;        // pix_ready held high after the back-pressure stall
  localparam int REFILL_CYCLES = 32;        // of which a lane may miss some while its row above refills
  localparam int STALL_LIMIT = 10000;
  localparam int TIMEOUT_CYCLES = 2000000;
  localparam int HOLD_CYCLES = 600;         // pix_ready low in the back-pressure run
  localparam int QUIET_CYCLES = 100;        // of which the link must be stopped at the end
  localparam int LINK_LOOP = 4;             // cycles round the stream port's credit loop
  localparam int LINK_WINDOW = 320;         // cycles of the link-rate measurement
  localparam int SEARCH_LIMIT = 4000;       // cycles to wait for a reset point
  localparam int BACKED_CYCLES = 16;        // cycles the link stays back-pressured before that reset
  localparam int LANE_RATE_TARGET = 1000;   // lane pixels per kilocycle in the workload's steady window
  localparam real HCLK_PERIOD_NS = 5.0;
  localparam real HCLK_PHASE_NS = 0.37;
  localparam real DRIVE_NS = 0.2;           // inputs change this long after the edge

  // AHB CODES
  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;
  localparam logic [2:0] SIZE_WORD = 3'd2;
  localparam logic [2:0] SINGLE = 3'd0;
  localparam logic [2:0] INCR = 3'd1;

  // REGISTER MAP
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONFIG = 16'h0004;
  localparam logic [15:0] REG_CTRL = 16'h0008;
  localparam logic [15:0] REG_STATUS = 16'h000c;
  localparam logic [15:0] REG_ERROR = 16'h0010;
  localparam logic [15:0] REG_FRAMES = 16'h0014;
  localparam logic [15:0] BROADCAST = 16'hf000;
  localparam logic [11:0] SLICE_ROWS = 12'h400;
  localparam logic [11:0] SLICE_STATUS = 12'h404;
  localparam logic [11:0] SLICE_ESCAPE = 12'h408;
  localparam logic [11:0] SLICE_LIMIT = 12'h440;
  localparam logic [11:0] SLICE_BASE = 12'h480;
  localparam logic [31:0] ID_VALUE = 32'h44434d50;
  localparam logic [31:0] CONFIG_VALUE = 32'((SLICES << 4) | LANES);
  localparam logic [31:0] STATUS_BUSY = 32'h01;
  localparam logic [31:0] STATUS_PENDING = 32'h02;
  localparam logic [31:0] STATUS_CODE_ERROR = 32'h10;
  localparam logic [31:0] STATUS_OVERRUN = 32'h80;
  localparam logic [31:0] ERROR_LANE = 32'h1;
  localparam logic [31:0] ERROR_GROUP = 32'h2;
  localparam logic [15:0] READ_ONLY [5] = '{16'h0000, 16'h0004, 16'h000c, 16'h0010, 16'h0014};
  localparam logic [11:0] IDLE_ONLY [5] = '{12'h00c, 12'h400, 12'h408, 12'h44c, 12'h48c};
  localparam logic [15:0] UNMAPPED [13] = '{16'h0018, 16'h0800, 16'h0ffc, 16'h140c, 16'h243c, 16'h34c0, 16'h4800,
                                            16'h8ffc, 16'h9000, 16'hc404, 16'he000, 16'hf40c, 16'hf4c0};
  localparam logic [15:0] BROADCAST_READS [4] = '{16'hf000, 16'hf400, 16'hf404, 16'hf440};
  localparam int HEADER_ENTRIES = 42;
  localparam logic [5:0] HEADER_END = 6'h3f;

  // PORTS
  logic                            clk_core;
  logic                            rst_core_n = 1'b0;
  logic                            hclk;
  logic                            hresetn = 1'b0;
  logic                            frame_sync = 1'b0;
  logic                            strm_valid = 1'b0;
  logic                            strm_ready;
  logic [BEAT_BITS-1:0]            strm_data = '0;
  logic                            strm_first = 1'b0;
  logic [PIX_LANES-1:0]            pix_valid;
  logic                            pix_ready = 1'b0;
  logic [PIX_LANES*DOSE_BITS-1:0]  pix_dose;
  logic [PIX_LANES*ROW_BITS-1:0]   pix_row;
  logic                            ahb_hsel = 1'b1;
  logic [15:0]                     ahb_haddr = '0;
  logic [1:0]                      ahb_htrans = 2'b00;
  logic                            ahb_hwrite = 1'b0;
  logic [2:0]                      ahb_hsize = 3'd2;
  logic [2:0]                      ahb_hburst = 3'd0;
  logic [3:0]                      ahb_hprot = 4'b0011;
  logic [31:0]                     ahb_hwdata = '0;
  logic                            ahb_hready;
  logic                            ahb_hreadyout;
  logic                            ahb_hresp;
  logic [31:0]                     ahb_hrdata;
  logic                            scan_en = 1'b0;
  logic                            test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0]          scan_in = '0;
  logic [SCAN_CHAINS-1:0]          scan_out;

  dcmp dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .frame_sync    (frame_sync),
    .strm_valid    (strm_valid),
    .strm_ready    (strm_ready),
    .strm_data     (strm_data),
    .strm_first    (strm_first),
    .pix_valid     (pix_valid),
    .pix_ready     (pix_ready),
    .pix_dose      (pix_dose),
    .pix_row       (pix_row),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // The bench is the only master on the bus.
  assign ahb_hready = ahb_hreadyout;

  // CLOCKS
  real period_ns = 1.25;
  int unsigned hclk_count = 0;    // rising hclk edges so far

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_core = 1'b0;
    forever begin
      /* verilator lint_off ZERODLY */
      #(period_ns / 2.0);
      /* verilator lint_on ZERODLY */
      clk_core = ~clk_core;
    end
  end

  // The counter moves ahead of the edge, so a process woken by the edge sees its new value.
  initial begin
    hclk = 1'b0;
    #(HCLK_PHASE_NS);
    forever begin
      if (!hclk)
        hclk_count = hclk_count + 1;
      hclk = ~hclk;
      #(HCLK_PERIOD_NS / 2.0);
    end
  end

  // RUN STATE
  string test_name = "";
  string case_name = "";
  logic [SLICES-1:0] code_error_slices = '0;
  int unsigned core_cycle = 0;
  int unsigned last_progress = 0;
  int fail_posted = 0;
  int fail_count = 0;
  bit fail_fatal = 1'b0;
  string fail_messages [$];

  // Failures are printed by one process, which keeps every caller small.
  function automatic void fail(input string message, input bit fatal = 1'b0);
    fail_messages.push_back(message);
    fail_posted = fail_posted + 1;
    fail_fatal = fail_fatal || fatal;
  endfunction

  initial begin
    forever begin
      wait (fail_posted != fail_count);
      while (fail_messages.size() > 0) begin
        $display("BENCH FAIL test=%s case=%s cycle=%0d: %s", test_name, case_name, core_cycle, fail_messages.pop_front());
        fail_count = fail_count + 1;
      end
      if (fail_fatal || fail_count >= MAX_FAILS)
        $finish;
    end
  end

  // CASE FILES
  logic [31:0]           meta [META_WORDS];
  logic [47:0]           table_writes [MAX_WRITES];
  logic [BEAT_BITS:0]    stream [MAX_BEATS];   // strm_first above the beat
  logic [63:0]           holds [MAX_HOLDS];
  logic [21:0]           expect_pixel [MAX_PIXELS];
  int unsigned           pixel_cycle [MAX_PIXELS];
  int write_total = 0;
  int beat_total = 0;
  int frame_total = 0;
  int row_total = 0;
  int pixel_total = 0;
  int hold_total = 0;
  int expect_count [PIX_LANES] = '{default: 0};
  int expect_first [PIX_LANES] = '{default: 0};

  bit case_loaded = 1'b0;

  // The case is read once at time 0, and the test sequence waits for it.
  initial begin
    string folder;
    int next_first;
    int lane;
    int slice_lane;
    logic [ROW_BITS-1:0] row;

    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "workload", "spacing", "rowends", "frames", "errors", "holds", "padding": case_name = test_name;
      "framesync", "core_reset": case_name = "frames";
      default: case_name = "small";
    endcase
    void'($value$plusargs("case=%s", case_name));
    folder = {"tests/cases/", case_name, "/"};
    for (int index = 0; index < META_WORDS; index++)
      meta[index] = '0;
    $readmemh({folder, "meta.hex"}, meta);
    write_total = int'(meta[0]);
    beat_total = int'(meta[1]);
    frame_total = int'(meta[2]);
    row_total = int'(meta[3]);
    hold_total = int'(meta[5 + 2 * PIX_LANES]);
    pixel_total = 0;
    next_first = 0;
    for (lane = 0; lane < PIX_LANES; lane++) begin
      expect_count[lane] = int'(meta[5 + lane]);
      expect_first[lane] = int'(meta[5 + PIX_LANES + lane]);
      if (expect_first[lane] != next_first)
        fail($sformatf("meta.hex: lane %0d starts at entry %0d, expected %0d", lane, expect_first[lane], next_first));
      next_first = next_first + expect_count[lane];
      pixel_total = pixel_total + expect_count[lane];
    end
    if (write_total > MAX_WRITES || beat_total > MAX_BEATS || pixel_total > MAX_PIXELS || hold_total > MAX_HOLDS ||
        frame_total < 1) begin
      fail($sformatf("meta.hex: %0d writes, %0d beats, %0d pixels, %0d holds, %0d frames do not fit the bench",
                     write_total, beat_total, pixel_total, hold_total, frame_total), 1'b1);
    end else begin
      if (write_total > 0)
        $readmemh({folder, "ahb.hex"}, table_writes, 0, write_total - 1);
      if (beat_total > 0)
        $readmemh({folder, "stream.hex"}, stream, 0, beat_total - 1);
      if (pixel_total > 0)
        $readmemh({folder, "expect.hex"}, expect_pixel, 0, pixel_total - 1);
      if (hold_total > 0)
        $readmemh({folder, "holds.hex"}, holds, 0, hold_total - 1);
    end
    parse_groups();

    // Lane k of a slice only ever carries rows k, k + LANES, and so on.
    for (lane = 0; lane < PIX_LANES && !fail_fatal; lane++) begin
      slice_lane = lane % LANES;
      if (expect_count[lane] % (frame_total * ROW_PIXELS) != 0)
        fail($sformatf("meta.hex: lane %0d expects %0d pixels, not whole rows in every frame", lane, expect_count[lane]));
      for (int index = expect_first[lane]; index < expect_first[lane] + expect_count[lane]; index++) begin
        row = expect_pixel[index][DOSE_BITS +: ROW_BITS];
        if (int'(row) % LANES != slice_lane || int'(row) >= row_total) begin
          fail($sformatf("expect.hex: entry %0d of lane %0d has row %0d", index, lane, row));
          break;
        end
      end
    end
    $display("case %s: %0d writes, %0d beats, %0d frames, %0d rows, %0d pixels, %0d bits per kilopixel, %0d holds",
             case_name, write_total, beat_total, frame_total, row_total, pixel_total, meta[4], hold_total);
    $display("headers: %0d full, %0d short, %0d empty, %0d with strm_first, %0d groups cut short",
             group_count[GROUP_FULL], group_count[GROUP_SHORT], group_count[GROUP_EMPTY], first_count, cut_count);
    case_loaded = 1'b1;
  end

  // GROUPS
  // The stream is parsed as the interface note defines it, so a test can ask for the header forms
  // that it depends on and fail when the case has lost them.
  localparam int GROUP_PAYLOAD = 0;
  localparam int GROUP_FULL = 1;
  localparam int GROUP_SHORT = 2;
  localparam int GROUP_EMPTY = 3;

  int beat_kind [MAX_BEATS];
  int beat_frame [MAX_BEATS];
  int group_count [4] = '{default: 0};
  int first_count = 0;
  int cut_count = 0;

  function automatic int header_length(input logic [BEAT_BITS-1:0] beat);
    for (int entry = 0; entry < HEADER_ENTRIES; entry++)
      if (beat[BEAT_BITS - 1 - 6 * entry -: 6] == HEADER_END)
        return entry;
    return HEADER_ENTRIES;
  endfunction

  function automatic void parse_groups();
    int owed;
    int length;
    int frame;

    owed = 0;
    frame = -1;
    for (int index = 0; index < beat_total; index++) begin
      if (stream[index][BEAT_BITS] || owed == 0) begin
        if (stream[index][BEAT_BITS]) begin
          first_count = first_count + 1;
          frame = frame + 1;
          if (owed > 0)
            cut_count = cut_count + 1;
        end
        length = header_length(stream[index][BEAT_BITS-1:0]);
        beat_kind[index] = length == 0 ? GROUP_EMPTY : length == HEADER_ENTRIES ? GROUP_FULL : GROUP_SHORT;
        group_count[beat_kind[index]] = group_count[beat_kind[index]] + 1;
        owed = length;
      end else begin
        beat_kind[index] = GROUP_PAYLOAD;
        owed = owed - 1;
      end
      beat_frame[index] = frame;
    end
    if (!stream[0][BEAT_BITS])
      fail("stream.hex: the first beat lacks strm_first");
    if (first_count != frame_total)
      fail($sformatf("stream.hex: %0d beats with strm_first for %0d frames", first_count, frame_total));
  endfunction

  function automatic void require_groups(input bit full, input bit short_group, input bit empty, input int cut);
    if (full && group_count[GROUP_FULL] == 0)
      fail("the case has no header with all 42 entries");
    if (short_group && group_count[GROUP_SHORT] == 0)
      fail("the case has no header ended by 6'h3f");
    if (empty && group_count[GROUP_EMPTY] == 0)
      fail("the case has no header whose entry 0 is 6'h3f");
    if (cut_count != cut)
      fail($sformatf("the case has %0d groups cut short by strm_first, expected %0d", cut_count, cut));
  endfunction

  // Last value that ahb.hex writes to one slice register, with its field mask applied.
  function automatic logic [31:0] loaded_value(input int slice, input logic [11:0] offset, input logic [31:0] mask);
    logic [31:0] value;
    logic [15:0] address;

    value = '0;
    for (int index = 0; index < write_total; index++) begin
      address = table_writes[index][47:32];
      if ((address[15:12] == 4'hf || int'(address[15:12]) == slice + 1) && address[11:0] == offset)
        value = table_writes[index][31:0];
    end
    return value & mask;
  endfunction

  function automatic logic [15:0] slice_address(input int slice, input logic [11:0] offset);
    return 16'(slice + 1) << 12 | 16'(offset);
  endfunction

  function automatic logic [SLICES-1:0] slices_with_pixels();
    logic [SLICES-1:0] mask;

    for (int slice = 0; slice < SLICES; slice++)
      mask[slice] = expect_count[slice * LANES] > 0;
    return mask;
  endfunction

  // PIXEL PORT MONITOR
  // After a core reset in the middle of a case, the pixels expected start at frame frame_base.
  int frame_base = 0;
  int received [PIX_LANES] = '{default: 0};
  int received_total = 0;
  int unsigned first_cycle [PIX_LANES] = '{default: 0};
  int unsigned last_cycle [PIX_LANES] = '{default: 0};
  int core_reset_edges = 0;
  int core_release_edges = 0;
  int fall_edges = 0;                       // edges since rst_core_n last fell, counted up to the pixel limit
  bit core_judged = 1'b0;
  bit strm_ready_seen = 1'b0;
  bit frame_since_reset = 1'b0;
  logic ready_before = 1'b0;
  logic moved_before = 1'b0;
  bit valid_seen = 1'b0;
  int valid_while_held = 0;
  logic [PIX_LANES-1:0] last_valid = '0;
  logic last_ready = 1'b0;
  logic [PIX_LANES*DOSE_BITS-1:0] last_dose = '0;
  logic [PIX_LANES*ROW_BITS-1:0] last_row = '0;

  function automatic int frame_pixels(input int lane);
    return expect_count[lane] / frame_total;
  endfunction

  function automatic int lane_goal(input int lane);
    return frame_pixels(lane) * (frame_total - frame_base);
  endfunction

  function automatic int pixel_goal();
    int total;

    total = 0;
    for (int lane = 0; lane < PIX_LANES; lane++)
      total = total + lane_goal(lane);
    return total;
  endfunction

  function automatic void check_pixels();
    logic [DOSE_BITS-1:0] dose;
    logic [ROW_BITS-1:0] row;
    logic [21:0] expected;
    int index;

    if ($isunknown(pix_valid) || $isunknown(strm_ready))
      fail($sformatf("pix_valid 0x%08h or strm_ready %b unknown", pix_valid, strm_ready));
    if (pix_valid != '0)
      valid_seen = 1'b1;
    if (!pix_ready)
      valid_while_held = valid_while_held + $countones(pix_valid);

    for (int lane = 0; lane < PIX_LANES; lane++) begin
      dose = pix_dose[lane * DOSE_BITS +: DOSE_BITS];
      row = pix_row[lane * ROW_BITS +: ROW_BITS];

      if (last_valid[lane] && !last_ready) begin
        if (!pix_valid[lane])
          fail($sformatf("lane %0d dropped pix_valid while pix_ready was low", lane));
        else if (dose !== last_dose[lane * DOSE_BITS +: DOSE_BITS] || row !== last_row[lane * ROW_BITS +: ROW_BITS])
          fail($sformatf("lane %0d changed its pixel while pix_ready was low: row %0d dose %0d became row %0d dose %0d",
                         lane, last_row[lane * ROW_BITS +: ROW_BITS], last_dose[lane * DOSE_BITS +: DOSE_BITS], row, dose));
      end

      if (pix_valid[lane] && received[lane] >= lane_goal(lane)) begin
        fail($sformatf("lane %0d offers row %0d dose %0d beyond its %0d expected pixels", lane, row, dose, lane_goal(lane)));
      end else if (pix_valid[lane] && pix_ready) begin
        index = expect_first[lane] + frame_base * frame_pixels(lane) + received[lane];
        expected = expect_pixel[index];
        if ({row, dose} !== expected)
          fail($sformatf("lane %0d pixel %0d (column %0d): expected row %0d dose %0d, got row %0d dose %0d",
                         lane, received[lane], received[lane] % ROW_PIXELS,
                         expected[DOSE_BITS +: ROW_BITS], expected[DOSE_BITS-1:0], row, dose));
        if (received[lane] == 0)
          first_cycle[lane] = core_cycle;
        last_cycle[lane] = core_cycle;
        pixel_cycle[index] = core_cycle;
        received[lane] = received[lane] + 1;
        received_total = received_total + 1;
        last_progress = core_cycle;
      end
    end

    last_valid = pix_valid;
    last_ready = pix_ready;
    last_dose = pix_dose;
    last_row = pix_row;
  endfunction

  // Pixels are judged only once the core reset has acted, since gate runs start from random states.
  always @(posedge clk_core) begin
    core_cycle = core_cycle + 1;
    if (!rst_core_n) begin
      core_release_edges = 0;
      strm_ready_seen = 1'b0;
      frame_since_reset = 1'b0;
      last_valid = '0;
      received_total = 0;
      for (int lane = 0; lane < PIX_LANES; lane++)
        received[lane] = 0;

      // The grace covers the power-up reset alone, since the port's state is unknown until it acts.
      if (core_judged && strm_ready !== 1'b0)
        fail($sformatf("strm_ready is %b at a clk_core edge with rst_core_n low", strm_ready));
      if (core_judged && strm_ready === 1'b1 && strm_valid)
        fail("a beat is taken at a clk_core edge with rst_core_n low");
      fall_edges = core_reset_edges == 0 ? 1 : fall_edges + 1;
      core_reset_edges = core_reset_edges + 1;
      if (!core_judged && core_reset_edges > RESET_GRACE) begin
        if (strm_ready !== 1'b0)
          fail("strm_ready is high during the core reset");
        core_judged = 1'b1;
      end
      if (core_judged && fall_edges > PIXEL_RESET_EDGES && pix_valid !== '0)
        fail($sformatf("pix_valid is 0x%08h at edge %0d after rst_core_n fell", pix_valid, fall_edges));
    end else begin
      core_reset_edges = 0;
      if (fall_edges <= PIXEL_RESET_EDGES)
        fall_edges = fall_edges + 1;
      if (core_judged) begin
        if (core_release_edges <= READY_EDGE)
          core_release_edges = core_release_edges + 1;

        // strm_ready rises at a fixed edge after the reset, and then falls only in the cycle after a beat moved.
        if (strm_ready === 1'b1 && !strm_ready_seen && core_release_edges != READY_EDGE)
          fail($sformatf("strm_ready first high at edge %0d after rst_core_n rose, expected %0d", core_release_edges,
                         READY_EDGE));
        if (strm_ready === 1'b1)
          strm_ready_seen = 1'b1;
        if (core_release_edges == READY_EDGE && !strm_ready_seen)
          fail($sformatf("strm_ready has not risen %0d edges after rst_core_n rose", READY_EDGE));
        if (core_release_edges > READY_EDGE && ready_before && !moved_before && strm_ready !== 1'b1)
          fail("strm_ready fell after a cycle in which no beat moved");
        if (strm_valid && strm_ready)
          last_progress = core_cycle;

        // Pixels that move while the reset reaches the pixel port belong to the frame that it ended.
        if (fall_edges > PIXEL_RESET_EDGES) begin
          if (!frame_since_reset && pix_valid !== '0)
            fail($sformatf("pix_valid 0x%08h before any frame_sync since the core reset", pix_valid));
          check_pixels();
        end
      end
    end
    ready_before = strm_ready === 1'b1;
    moved_before = strm_ready === 1'b1 && strm_valid;
  end

  // WATCHDOG
  always @(posedge clk_core) begin
    if (core_cycle - last_progress > STALL_LIMIT)
      fail($sformatf("hung: no pixel, beat or AHB transfer moved for %0d cycles (%0d of %0d pixels received)",
                     STALL_LIMIT, received_total, pixel_goal()), 1'b1);
    if (core_cycle > TIMEOUT_CYCLES)
      fail("time-out", 1'b1);
  end

  // STREAM SOURCE
  localparam int ROOM_BEATS = 4 * PIX_LANES;  // beats of a spaced stream that every queue has room for
  bit stream_on = 1'b0;
  bit source_quiet = 1'b0;                  // offer no new beat
  int source_limit = MAX_BEATS;             // offer no beat from this index on
  int beat_index = 0;
  int beats_sent = 0;
  int firsts_sent = 0;
  bit link_open = 1'b0;
  int hold_index = 0;
  int unsigned held_cycles = 0;

  // Beat hold_index of holds.hex is not offered until its pixel lane has delivered the given count.
  function automatic bit beat_held();
    logic [63:0] hold;

    while (hold_index < hold_total) begin
      hold = holds[hold_index];
      if (int'(hold[63:32]) != beat_index)
        return 1'b0;
      if (received[int'(hold[31:24])] < int'(hold[23:0]))
        return 1'b1;
      hold_index = hold_index + 1;
    end
    return 1'b0;
  endfunction

  // A beat is held until it moves. A core reset does not restart the source, which goes on offering
  // the rest of the stream as a link that was cut would.
  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      link_open = 1'b0;
    end else begin
      // The workload keeps the spacing rule, so its first beats must move one a cycle.
      if (strm_ready)
        link_open = 1'b1;
      if (test_name == "workload" && link_open && strm_valid && !strm_ready && beat_index < ROOM_BEATS)
        fail($sformatf("link stalled on beat %0d of a spaced stream while every queue had room", beat_index));
      if (strm_valid && strm_ready) begin
        firsts_sent = firsts_sent + int'(strm_first);
        beat_index = beat_index + 1;
        beats_sent = beats_sent + 1;
      end
    end
    if (strm_valid && !(strm_ready && rst_core_n)) begin
      strm_valid <= 1'b1;
    end else if (stream_on && !source_quiet && beat_index < beat_total && beat_index < source_limit &&
                 !beat_held()) begin
      strm_valid <= 1'b1;
      {strm_first, strm_data} <= stream[beat_index];
    end else begin
      if (stream_on && beat_index < beat_total)
        held_cycles = held_cycles + 1;
      strm_valid <= 1'b0;
      strm_first <= 1'b0;
    end
  end

  // PIXEL SINK
  bit ready_random = 1'b0;
  bit ready_hold_low = 1'b0;
  logic [31:0] ready_state = 32'h1;

  always @(posedge clk_core) begin
    ready_state = ready_state ^ (ready_state << 13);
    ready_state = ready_state ^ (ready_state >> 17);
    ready_state = ready_state ^ (ready_state << 5);
    if (ready_hold_low)
      pix_ready <= 1'b0;
    else if (ready_random)
      pix_ready <= ready_state[7];
    else
      pix_ready <= 1'b1;
  end

  // A pulse on pix_ready inside the clock's low phase must leave the pixel port as it was.
  task automatic pulse_ready_every_cycle();
    logic [PIX_LANES-1:0] valid_before;
    logic [PIX_LANES*DOSE_BITS-1:0] dose_before;
    logic [PIX_LANES*ROW_BITS-1:0] row_before;

    forever begin
      @(negedge clk_core);
      valid_before = pix_valid;
      dose_before = pix_dose;
      row_before = pix_row;
      pix_ready = ~pix_ready;
      #(DRIVE_NS);
      if (rst_core_n && (pix_valid !== valid_before || pix_dose !== dose_before || pix_row !== row_before))
        fail("the pixel port changed with pix_ready inside a cycle");
      pix_ready = ~pix_ready;
    end
  endtask

  // FRAME SYNC
  task automatic pulse_frame_sync();
    @(posedge clk_core);
    #(DRIVE_NS);
    frame_sync = 1'b1;
    frame_since_reset = 1'b1;
    repeat (4) @(posedge clk_core);
    #(DRIVE_NS);
    frame_sync = 1'b0;
    repeat (4) @(posedge clk_core);
  endtask

  // AHB MASTER
  localparam int EXPECT_OKAY = 0;
  localparam int EXPECT_VALUE = 1;          // OKAY, and read data equal under the mask
  localparam int EXPECT_ERROR = 2;
  localparam int EXPECT_ANY = 3;            // either response, or dropped by hresetn

  bit ahb_request = 1'b0;
  int request_expect = EXPECT_OKAY;
  logic request_write = 1'b0;
  logic [15:0] request_address = '0;
  logic [31:0] request_data = '0;
  logic [31:0] request_mask = '0;
  logic [2:0] request_size = SIZE_WORD;
  logic [1:0] request_trans = NONSEQ;
  logic [31:0] response_data = '0;
  logic response_error = 1'b0;
  logic response_dropped = 1'b0;
  int ahb_phase = 0;                        // 0 idle, 1 address, 2 data
  logic [1:0] ahb_rest_trans = IDLE;        // HTRANS between transfers
  logic [2:0] ahb_burst = SINGLE;
  int unsigned ahb_address_edge = 0;

  // One process runs every transfer, so that the test sequences stay small.
  initial begin
    int waits;
    int error_cycles;
    string kind;

    forever begin
      wait (ahb_request);
      kind = request_write ? "write" : "read";
      response_data = '0;
      response_error = 1'b0;
      response_dropped = 1'b0;

      // ADDRESS PHASE
      @(posedge hclk);
      #(DRIVE_NS);
      ahb_haddr = request_address;
      ahb_htrans = request_trans;
      ahb_hwrite = request_write;
      ahb_hsize = request_size;
      ahb_hburst = ahb_burst;
      ahb_phase = 1;
      waits = 0;
      do begin
        @(posedge hclk);
        waits = waits + 1;
        if (waits > AHB_WAIT_LIMIT)
          fail($sformatf("AHB %s 0x%04h: address phase never taken", kind, request_address), 1'b1);
      end while (ahb_hreadyout !== 1'b1 && hresetn === 1'b1);
      ahb_address_edge = hclk_count;
      response_dropped = hresetn !== 1'b1;
      #(DRIVE_NS);
      ahb_htrans = ahb_rest_trans;
      ahb_hwdata = request_write ? request_data : '0;
      ahb_phase = 2;

      // DATA PHASE
      waits = 0;
      error_cycles = 0;
      while (!response_dropped) begin
        @(posedge hclk);
        if (hresetn !== 1'b1) begin
          response_dropped = 1'b1;
          break;
        end
        if (ahb_hreadyout === 1'b1) begin
          response_error = ahb_hresp === 1'b1;
          response_data = ahb_hrdata;
          if ($isunknown(ahb_hresp) || (!response_error && !request_write && $isunknown(ahb_hrdata)))
            fail($sformatf("AHB %s 0x%04h: hresp %b hrdata 0x%08h unknown", kind, request_address, ahb_hresp, ahb_hrdata));
          else if (response_error && error_cycles != 1)
            fail($sformatf("AHB %s 0x%04h: ERROR response with %0d first cycles, expected one", kind, request_address,
                           error_cycles));
          else if (!response_error && error_cycles != 0)
            fail($sformatf("AHB %s 0x%04h: ERROR response ended with OKAY", kind, request_address));
          break;
        end
        if (ahb_hreadyout !== 1'b0)
          fail($sformatf("AHB %s 0x%04h: hreadyout unknown", kind, request_address));
        if (ahb_hresp === 1'b1)
          error_cycles = error_cycles + 1;
        else if (error_cycles > 0)
          fail($sformatf("AHB %s 0x%04h: ERROR response fell back to OKAY before hreadyout", kind, request_address));
        waits = waits + 1;
        if (waits > AHB_WAIT_LIMIT)
          fail($sformatf("AHB %s 0x%04h: hreadyout low for %0d cycles", kind, request_address, waits), 1'b1);
      end
      if (!response_dropped && waits > AHB_WAITS)
        fail($sformatf("AHB %s 0x%04h: hreadyout low for %0d cycles, more than %0d", kind, request_address, waits,
                       AHB_WAITS));
      if (response_dropped)
        ahb_htrans = IDLE;
      ahb_phase = 0;
      last_progress = core_cycle;

      // RESPONSE CHECK
      if (response_dropped) begin
        if (request_expect != EXPECT_ANY)
          fail($sformatf("AHB %s 0x%04h: dropped", kind, request_address));
      end else if (request_expect == EXPECT_ERROR) begin
        if (!response_error)
          fail($sformatf("AHB %s 0x%04h size %0d: expected ERROR, got OKAY", kind, request_address, request_size));
      end else if (request_expect != EXPECT_ANY) begin
        if (response_error)
          fail($sformatf("AHB %s 0x%04h data 0x%08h: expected OKAY, got ERROR", kind, request_address, request_data));
        else if (request_expect == EXPECT_VALUE && (response_data & request_mask) !== (request_data & request_mask))
          fail($sformatf("register 0x%04h: expected 0x%08h, got 0x%08h (mask 0x%08h)", request_address,
                         request_data & request_mask, response_data & request_mask, request_mask));
      end
      ahb_request = 1'b0;
    end
  end

  task automatic ahb(input int expect_kind, input logic write, input logic [15:0] address, input logic [31:0] data = '0,
                     input logic [31:0] mask = '1, input logic [2:0] size = SIZE_WORD, input logic [1:0] trans = NONSEQ);
    request_expect = expect_kind;
    request_write = write;
    request_address = address;
    request_data = data;
    request_mask = mask;
    request_size = size;
    request_trans = trans;
    ahb_request = 1'b1;
    wait (!ahb_request);
  endtask

  task automatic ahb_write(input logic [15:0] address, input logic [31:0] data);
    ahb(EXPECT_OKAY, 1'b1, address, data);
  endtask

  task automatic ahb_read(input logic [15:0] address);
    ahb(EXPECT_OKAY, 1'b0, address);
  endtask

  task automatic ahb_check(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask = '1);
    ahb(EXPECT_VALUE, 1'b0, address, expected, mask);
  endtask

  task automatic ahb_refused(input logic write, input logic [15:0] address, input logic [2:0] size = SIZE_WORD);
    ahb(EXPECT_ERROR, write, address, '0, '1, size);
  endtask

  // AHB MONITOR
  int fabric_reset_edges = 0;
  bit fabric_judged = 1'b0;
  bit idle_taken = 1'b0;

  // IDLE and BUSY transfers must see a zero-wait OKAY in the next cycle.
  always @(posedge hclk) begin
    if (hresetn !== 1'b1) begin
      idle_taken = 1'b0;
      if (fabric_reset_edges < RESET_GRACE) begin
        fabric_reset_edges = fabric_reset_edges + 1;
      end else begin
        fabric_judged = 1'b1;
        if (ahb_hreadyout !== 1'b1)
          fail("hreadyout is low during hresetn");
      end
    end else begin
      fabric_reset_edges = 0;
      if (idle_taken && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
        fail($sformatf("IDLE or BUSY transfer answered with hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
      idle_taken = fabric_judged && ahb_hsel && ahb_hready === 1'b1 && (ahb_htrans == IDLE || ahb_htrans == BUSY);
    end
  end

  // SEQUENCES
  task automatic reset_all();
    repeat (8) @(posedge hclk);
    #(1.1);
    hresetn = 1'b1;
    @(posedge clk_core);
    #(0.3);
    rst_core_n = 1'b1;
    repeat (SERVE_EDGE) @(posedge hclk);
  endtask

  task automatic load_tables();
    for (int index = 0; index < write_total; index++)
      ahb_write(table_writes[index][47:32], table_writes[index][31:0]);
  endtask

  task automatic start_case();
    reset_all();
    stream_on = 1'b1;
    load_tables();
    ahb_write(REG_CTRL, 32'h1);
  endtask

  task automatic wait_received(input int target);
    while (received_total < target)
      @(posedge clk_core);
  endtask

  // Lane 0 of every slice has delivered a pixel of the frame, so no start is left waiting.
  task automatic wait_frame_started(input int frame);
    bit started;
    int lane;

    do begin
      @(posedge clk_core);
      started = 1'b1;
      for (int slice = 0; slice < SLICES; slice++) begin
        lane = slice * LANES;
        if (expect_count[lane] > 0 && received[lane] <= (frame - frame_base) * frame_pixels(lane))
          started = 1'b0;
      end
    end while (!started);
  endtask

  // Each later frame_sync comes while the frame before is decoding, and finds its start waiting.
  task automatic run_frames(input int first_frame, input bit check_pending);
    for (int frame = first_frame; frame < frame_total; frame++) begin
      if (frame > frame_base)
        wait_frame_started(frame - 1);
      pulse_frame_sync();
      if (frame > frame_base && check_pending)
        for (int slice = 0; slice < SLICES; slice++)
          ahb_check(slice_address(slice, SLICE_STATUS), STATUS_BUSY | STATUS_PENDING);
    end
    wait_received(pixel_goal());
  endtask

  task automatic finish_checks(input int frames_started, input bit slice_errors, input bit stream_errors);
    int unsigned last_pixel;

    // The slices must be idle a fixed time after the last pixel, with no start waiting.
    last_pixel = 0;
    for (int lane = 0; lane < PIX_LANES; lane++)
      if (last_cycle[lane] > last_pixel)
        last_pixel = last_cycle[lane];
    while (core_cycle < last_pixel + BUSY_CLEAR_CYCLES)
      @(posedge clk_core);
    ahb_read(REG_STATUS);
    if (response_data[7:0] != '0 || response_data[31:16] != '0 || (!slice_errors && response_data[15:8] != '0))
      fail($sformatf("STATUS 0x%08h read %0d cycles after the last pixel", response_data, BUSY_CLEAR_CYCLES));

    repeat (64) @(posedge clk_core);
    if (beat_index != beat_total)
      fail($sformatf("%0d of %0d beats taken", beat_index, beat_total));
    if (firsts_sent != frame_total)
      fail($sformatf("%0d beats with strm_first taken, expected %0d", firsts_sent, frame_total));
    if (hold_index != hold_total)
      fail($sformatf("%0d of %0d held beats released", hold_index, hold_total));
    if (!stream_errors)
      ahb_check(REG_ERROR, 32'h0);
    ahb_check(REG_FRAMES, 32'(frames_started), 32'hffff);
  endtask

  function automatic void report_figures();
    int unsigned window_start;
    int unsigned window_end;
    longint moved;
    longint lane_rate;
    longint bit_rate;

    window_start = 0;
    window_end = '1;
    for (int lane = 0; lane < PIX_LANES; lane++) begin
      if (expect_count[lane] > 0) begin
        if (first_cycle[lane] > window_start)
          window_start = first_cycle[lane];
        if (last_cycle[lane] < window_end)
          window_end = last_cycle[lane];
      end
    end
    if (window_end < window_start) begin
      fail($sformatf("no steady window: the last lane starts at cycle %0d, after the first lane ends at %0d",
                     window_start, window_end));
      return;
    end

    moved = 0;
    for (int index = 0; index < pixel_total; index++)
      if (pixel_cycle[index] >= window_start && pixel_cycle[index] <= window_end)
        moved = moved + 1;
    lane_rate = moved * 1000 / (longint'(PIX_LANES) * (longint'(window_end) - longint'(window_start) + 1));
    bit_rate = longint'(BEAT_BITS) * longint'(beats_sent) * 1000 / longint'(received_total);
    $display("steady window: cycles %0d to %0d, %0d pixels", window_start, window_end, moved);
    $display("FIGURE steady_start_ns %0.3f", period_ns * (real'(window_start) - 0.5));
    $display("FIGURE steady_end_ns %0.3f", period_ns * (real'(window_end) - 0.5));
    if (bit_rate != longint'(meta[4]))
      $display("note: %0d stream bits per kilopixel at the port, %0d in meta.hex", bit_rate, meta[4]);
    $display("FIGURE lane_pixels_per_kcycle %0d", lane_rate);
    $display("FIGURE stream_bits_per_kpixel %0d", bit_rate);
    if (lane_rate < longint'(LANE_RATE_TARGET))
      fail($sformatf("%0d lane pixels per kilocycle in the steady window, below the target of %0d",
                     lane_rate, LANE_RATE_TARGET));
  endfunction

  // TESTS
  task automatic test_plain();
    start_case();
    run_frames(0, 1'b0);
  endtask

  task automatic test_workload();
    require_groups(1'b1, 1'b1, 1'b0, 0);
    start_case();
    run_frames(0, 1'b0);
    report_figures();
  endtask

  // The stall starts in a cycle where a beat moves. Once no lane drains its queue, the input buffers and
  // queues behind the link (about 210 beats) fill within a few hundred cycles, so strm_ready must then stay low.
  task automatic test_backpressure();
    int waited;
    int stall_beat;
    int taken;
    int quiet;
    logic [PIX_LANES-1:0] waiting;
    logic [PIX_LANES-1:0] first_row;
    int judged;

    ready_random = 1'b1;
    fork
      pulse_ready_every_cycle();
    join_none
    start_case();
    pulse_frame_sync();
    wait_received(pixel_total / 2);
    waited = 0;
    do begin
      @(posedge clk_core);
      #(DRIVE_NS);
      waited = waited + 1;
    end while (!(strm_valid && strm_ready) && waited < SEARCH_LIMIT);
    if (waited >= SEARCH_LIMIT)
      fail("no beat moved in mid-stream", 1'b1);

    stall_beat = beat_index;
    valid_while_held = 0;
    taken = 0;
    quiet = 0;
    ready_hold_low = 1'b1;
    repeat (HOLD_CYCLES) begin
      @(posedge clk_core);
      if (strm_valid && strm_ready)
        taken = taken + 1;
      quiet = strm_valid && !strm_ready ? quiet + 1 : 0;
    end
    // A lane on its stripe's first row must deliver one pixel a cycle from the first cycle pix_ready is high,
    // and every lane with pixels waiting must do so after REFILL_CYCLES.
    #(DRIVE_NS);
    ready_hold_low = 1'b0;
    ready_random = 1'b0;
    @(posedge clk_core);
    #(DRIVE_NS);
    waiting = pix_valid;
    first_row = '0;
    judged = 0;
    for (int lane = 0; lane < PIX_LANES; lane++) begin
      if (lane_goal(lane) - received[lane] <= STEADY_CYCLES)
        waiting[lane] = 1'b0;
      first_row[lane] = waiting[lane] && pix_row[lane * ROW_BITS +: ROW_BITS] == '0;
      judged = judged + int'(waiting[lane]);
    end
    for (int cycle = 0; cycle < STEADY_CYCLES; cycle++) begin
      if ((pix_valid & first_row) != first_row)
        fail($sformatf("lanes 0x%06h on row 0 without a pixel in cycle %0d after pix_ready rose", first_row & ~pix_valid,
                       cycle));
      if (cycle >= REFILL_CYCLES && (pix_valid & waiting) != waiting)
        fail($sformatf("lanes 0x%06h without a pixel in cycle %0d after pix_ready rose", waiting & ~pix_valid, cycle));
      @(posedge clk_core);
      #(DRIVE_NS);
    end
    ready_random = 1'b1;
    if (first_row == '0 || judged == $countones(first_row))
      fail("no lane on row 0 and another lane had pixels waiting when pix_ready rose");
    $display("pix_ready held low for %0d cycles from beat %0d, with %0d lane-cycles of pixels waiting and %0d beats taken",
             HOLD_CYCLES, stall_beat, valid_while_held, taken);
    $display("%0d lanes gave one pixel a cycle after pix_ready rose, %0d of them on row 0 from the first cycle", judged,
             $countones(first_row));
    $display("link stopped for the last %0d cycles of the stall", quiet);
    if (valid_while_held == 0)
      fail("no pixel was waiting while pix_ready was held low");
    if (quiet < QUIET_CYCLES)
      fail($sformatf("strm_ready was high or no beat was offered in the last %0d cycles of a %0d-cycle pixel stall",
                     QUIET_CYCLES, HOLD_CYCLES));
    run_frames(1, 1'b0);
    ready_random = 1'b0;
  endtask

  task automatic test_frames();
    require_groups(1'b1, 1'b1, 1'b0, 0);
    start_case();
    if (frame_total < 2)
      fail("the case needs at least two frames");
    run_frames(0, 1'b1);
  endtask

  // A held beat waits until its lane has delivered the row whose last code word ends just before it,
  // so a lane that waits for more bits than that code word needs hangs, and the watchdog ends the run.
  task automatic test_holds();
    if (hold_total == 0)
      fail("the case holds no beat", 1'b1);
    start_case();
    run_frames(0, 1'b0);
    $display("%0d beats held back, for %0d cycles in all", hold_index, held_cycles);
  endtask

  // Frames follow each other with the next frame's beats sent ahead, after frame padding of 0 to 64 bits.
  task automatic test_padding();
    require_groups(1'b1, 1'b1, 1'b1, 0);
    if (frame_total < 2)
      fail("the case needs at least two frames");
    start_case();
    run_frames(0, 1'b1);
  endtask

  task automatic test_errors();
    logic [31:0] expected;

    if (code_error_slices == '0)
      fail("+code_error_slices names no slice");
    require_groups(1'b0, 1'b1, 1'b0, 1);
    start_case();
    run_frames(0, 1'b0);
    finish_checks(frame_total, 1'b1, 1'b1);

    // missing lane and cut group
    ahb_check(REG_ERROR, ERROR_LANE | ERROR_GROUP);
    ahb_write(REG_ERROR, ~(ERROR_LANE | ERROR_GROUP));
    ahb_check(REG_ERROR, ERROR_LANE | ERROR_GROUP);
    ahb_write(REG_ERROR, ERROR_LANE);
    ahb_check(REG_ERROR, ERROR_GROUP);
    ahb_write(REG_ERROR, ERROR_GROUP);
    ahb_check(REG_ERROR, 32'h0);

    // code errors
    ahb_check(REG_STATUS, {16'h0, code_error_slices, 8'h0});
    for (int slice = 0; slice < SLICES; slice++) begin
      expected = code_error_slices[slice] ? STATUS_CODE_ERROR : 32'h0;
      ahb_check(slice_address(slice, SLICE_STATUS), expected);
      ahb_write(slice_address(slice, SLICE_STATUS), ~STATUS_CODE_ERROR);
      ahb_check(slice_address(slice, SLICE_STATUS), expected);
      ahb_write(slice_address(slice, SLICE_STATUS), STATUS_CODE_ERROR);
      ahb_check(slice_address(slice, SLICE_STATUS), 32'h0);
    end
    ahb_check(REG_STATUS, 32'h0);

    // sizes and alignment
    for (int offset = 0; offset < 4; offset++) begin
      for (int size = 0; size < 3; size++) begin
        if (size < 2 || offset > 0) begin
          ahb_refused(1'b1, REG_CTRL + 16'(offset), 3'(size));
          ahb_refused(1'b0, REG_ID + 16'(offset), 3'(size));
          ahb_refused(1'b1, slice_address(1, SLICE_ROWS) + 16'(offset), 3'(size));
        end
      end
    end
    ahb_check(REG_CTRL, 32'h1);
    ahb_check(slice_address(1, SLICE_ROWS), loaded_value(1, SLICE_ROWS, 32'hfff));

    // unmapped addresses and broadcast reads
    for (int index = 0; index < $size(UNMAPPED); index++) begin
      ahb_refused(1'b0, UNMAPPED[index]);
      ahb_refused(1'b1, UNMAPPED[index]);
    end
    for (int index = 0; index < $size(BROADCAST_READS); index++)
      ahb_refused(1'b0, BROADCAST_READS[index]);
    ahb_check(REG_ID, ID_VALUE);
    ahb_check(REG_ERROR, 32'h0);
    ahb_check(REG_STATUS, 32'h0);
  endtask

  task automatic check_limits(input int slice, input bit loaded);
    logic [11:0] offset;
    logic [31:0] pattern;

    for (int length = 1; length <= CODE_BITS; length++) begin
      offset = 12'(4 * (length - 1));
      pattern = {16'h5a5a ^ 16'(length * 16'h0923), 16'ha5a5 ^ 16'(length * 16'h1357)};
      if (loaded) begin
        ahb_check(slice_address(slice, SLICE_LIMIT + offset), loaded_value(slice, SLICE_LIMIT + offset, 32'h1ffff));
        ahb_check(slice_address(slice, SLICE_BASE + offset), loaded_value(slice, SLICE_BASE + offset, 32'hff));
      end else begin
        ahb_check(slice_address(slice, SLICE_LIMIT + offset), pattern & 32'h1ffff);
        ahb_check(slice_address(slice, SLICE_BASE + offset), ~pattern & 32'hff);
      end
    end
  endtask

  localparam int CHECKED_SLICES [3] = '{0, 2, 7};  // slice 2 decodes while the refused writes come

  task automatic test_ahb();
    int slice;
    logic [11:0] offset;
    logic [31:0] pattern;

    reset_all();

    // global registers, with writes to read-only ones ignored
    for (int pass = 0; pass < 2; pass++) begin
      ahb_check(REG_ID, ID_VALUE);
      ahb_check(REG_CONFIG, CONFIG_VALUE);
      ahb_check(REG_CTRL, 32'h0);
      ahb_check(REG_STATUS, 32'h0);
      ahb_check(REG_ERROR, 32'h0);
      ahb_check(REG_FRAMES, 32'h0);
      for (int index = 0; index < $size(READ_ONLY); index++)
        if (pass == 0)
          ahb_write(READ_ONLY[index], 32'hffffffff);
    end
    ahb_write(REG_CTRL, 32'hffffffff);
    ahb_check(REG_CTRL, 32'h1);
    ahb_write(REG_CTRL, 32'hfffffffe);
    ahb_check(REG_CTRL, 32'h0);

    // reset values of one slice
    slice = 5;
    ahb_check(slice_address(slice, SLICE_ROWS), 32'h0);
    ahb_check(slice_address(slice, SLICE_ESCAPE), 32'h0);
    ahb_check(slice_address(slice, SLICE_STATUS), 32'h0);
    for (int length = 1; length <= CODE_BITS; length++) begin
      ahb_check(slice_address(slice, SLICE_LIMIT + 12'(4 * (length - 1))), 32'h0);
      ahb_check(slice_address(slice, SLICE_BASE + 12'(4 * (length - 1))), 32'h0);
    end

    // write and read back, unused bits reading 0
    ahb_write(slice_address(slice, SLICE_ROWS), 32'hffffffff);
    ahb_check(slice_address(slice, SLICE_ROWS), 32'h00000fff);
    ahb_write(slice_address(slice, SLICE_ROWS), 32'h5a5a5a5a);
    ahb_check(slice_address(slice, SLICE_ROWS), 32'h00000a5a);
    ahb_write(slice_address(slice, SLICE_ESCAPE), 32'hffe5c3a5);
    ahb_check(slice_address(slice, SLICE_ESCAPE), 32'h0005c3a5);
    ahb_write(slice_address(slice, SLICE_ESCAPE), 32'h00103c5a);
    ahb_check(slice_address(slice, SLICE_ESCAPE), 32'h00103c5a);
    ahb_write(slice_address(slice, SLICE_ESCAPE), 32'h00113c5a);
    ahb_check(slice_address(slice, SLICE_ESCAPE), 32'h00113c5a);
    ahb_write(slice_address(slice, SLICE_ESCAPE), 32'h001fffff);
    ahb_check(slice_address(slice, SLICE_ESCAPE), 32'h001fffff);
    for (int length = 1; length <= CODE_BITS; length++) begin
      offset = 12'(4 * (length - 1));
      pattern = {16'h5a5a ^ 16'(length * 16'h0923), 16'ha5a5 ^ 16'(length * 16'h1357)};
      ahb_write(slice_address(slice, SLICE_LIMIT + offset), pattern);
      ahb_write(slice_address(slice, SLICE_BASE + offset), ~pattern);
    end
    check_limits(slice, 1'b0);
    for (int index = 0; index < 255; index += 51) begin
      pattern = 32'h80000001 >> (index % 31) | 32'(index) << 16;
      ahb_write(slice_address(slice, 12'(4 * index)), pattern);
      ahb_write(slice_address(slice, 12'(4 * index + 4)), ~pattern);
    end
    for (int index = 0; index < 255; index += 51) begin
      pattern = 32'h80000001 >> (index % 31) | 32'(index) << 16;
      ahb_check(slice_address(slice, 12'(4 * index)), pattern);
      ahb_check(slice_address(slice, 12'(4 * index + 4)), ~pattern);
    end
    ahb_check(slice_address(slice - 1, SLICE_ROWS), 32'h0);
    ahb_check(slice_address(slice + 1, SLICE_ESCAPE), 32'h0);
    ahb_check(slice_address(slice - 1, SLICE_LIMIT), 32'h0);
    ahb_write(slice_address(slice, SLICE_STATUS), 32'hffffffff);
    ahb_check(slice_address(slice, SLICE_STATUS), 32'h0);

    // broadcast
    ahb_write(BROADCAST | 16'(SLICE_ROWS), 32'h00000123);
    for (int other = 0; other < SLICES; other++)
      ahb_check(slice_address(other, SLICE_ROWS), 32'h00000123);

    // INCR burst with BUSY cycles, served as single transfers
    ahb_burst = INCR;
    ahb_rest_trans = BUSY;
    ahb(EXPECT_OKAY, 1'b1, slice_address(slice, 12'h020), 32'h13579bdf);
    repeat (3) @(posedge hclk);
    ahb(EXPECT_OKAY, 1'b1, slice_address(slice, 12'h024), 32'h2468ace0, '1, SIZE_WORD, SEQ);
    #(DRIVE_NS);
    ahb_htrans = IDLE;
    ahb_rest_trans = IDLE;
    ahb_burst = SINGLE;
    ahb_check(slice_address(slice, 12'h020), 32'h13579bdf);
    ahb_check(slice_address(slice, 12'h024), 32'h2468ace0);

    // BUSY cycles outside a burst, checked by the monitor
    @(posedge hclk);
    #(DRIVE_NS);
    ahb_htrans = BUSY;
    repeat (4) @(posedge hclk);
    #(DRIVE_NS);
    ahb_htrans = IDLE;

    // Put the touched registers back to their reset values, since ahb.hex need not write them.
    ahb_write(BROADCAST | 16'(SLICE_ROWS), 32'h0);
    ahb_write(slice_address(slice, SLICE_ESCAPE), 32'h0);
    for (int length = 1; length <= CODE_BITS; length++) begin
      ahb_write(slice_address(slice, SLICE_LIMIT + 12'(4 * (length - 1))), 32'h0);
      ahb_write(slice_address(slice, SLICE_BASE + 12'(4 * (length - 1))), 32'h0);
    end

    // tables as loaded
    stream_on = 1'b1;
    load_tables();
    ahb_write(REG_CTRL, 32'h1);
    slice = 2;
    ahb_check(slice_address(slice, SLICE_ROWS), loaded_value(slice, SLICE_ROWS, 32'hfff));
    ahb_check(slice_address(slice, SLICE_ESCAPE), loaded_value(slice, SLICE_ESCAPE, 32'h1fffff));
    check_limits(slice, 1'b1);
    for (int index = 0; index < 8; index++)
      ahb_check(slice_address(slice, 12'(4 * index)), loaded_value(slice, 12'(4 * index), '1));

    // idle-only registers refused while the slice decodes
    pulse_frame_sync();
    wait_frame_started(0);
    ahb_check(REG_STATUS, 32'(slices_with_pixels()));
    ahb_check(slice_address(slice, SLICE_STATUS), STATUS_BUSY);
    for (int index = 0; index < $size(IDLE_ONLY); index++) begin
      offset = IDLE_ONLY[index];
      ahb(EXPECT_ERROR, 1'b1, slice_address(slice, offset), ~loaded_value(slice, offset, '1));
      ahb_refused(1'b0, slice_address(slice, offset));
    end
    for (int index = 0; index < $size(IDLE_ONLY); index++)
      ahb(EXPECT_ERROR, 1'b1, BROADCAST | 16'(IDLE_ONLY[index]), ~loaded_value(0, IDLE_ONLY[index], '1));
    ahb(EXPECT_ERROR, 1'b1, BROADCAST | 16'(SLICE_LIMIT), 32'h0);
    ahb_check(slice_address(slice, SLICE_STATUS), STATUS_BUSY);
    ahb_check(REG_CTRL, 32'h1);
    wait_received(pixel_total);
    finish_checks(1, 1'b0, 1'b0);

    foreach (CHECKED_SLICES[index]) begin
      ahb_check(slice_address(CHECKED_SLICES[index], 12'h00c), loaded_value(CHECKED_SLICES[index], 12'h00c, '1));
      ahb_check(slice_address(CHECKED_SLICES[index], SLICE_ROWS), loaded_value(CHECKED_SLICES[index], SLICE_ROWS, 32'hfff));
      ahb_check(slice_address(CHECKED_SLICES[index], SLICE_ESCAPE),
                loaded_value(CHECKED_SLICES[index], SLICE_ESCAPE, 32'h1fffff));
      check_limits(CHECKED_SLICES[index], 1'b1);
    end
  endtask

  task automatic test_framesync();
    if (frame_total < 2)
      fail("the case needs at least two frames");
    reset_all();
    stream_on = 1'b1;
    load_tables();

    // ignored while CTRL.ENABLE is low
    valid_seen = 1'b0;
    pulse_frame_sync();
    repeat (300) @(posedge clk_core);
    if (valid_seen)
      fail("pixels after a frame_sync with CTRL.ENABLE low");
    ahb_check(REG_FRAMES, 32'h0);
    ahb_check(REG_STATUS, 32'h0);
    ahb_check(slice_address(0, SLICE_STATUS), 32'h0);

    // start, waiting start, dropped start
    ahb_write(REG_CTRL, 32'h1);
    pulse_frame_sync();
    wait_frame_started(0);
    ahb_check(REG_FRAMES, 32'h1);
    pulse_frame_sync();
    ahb_check(slice_address(0, SLICE_STATUS), STATUS_BUSY | STATUS_PENDING);
    ahb_check(REG_FRAMES, 32'h2);
    pulse_frame_sync();
    for (int slice = 0; slice < SLICES; slice++)
      ahb_check(slice_address(slice, SLICE_STATUS), STATUS_BUSY | STATUS_PENDING | STATUS_OVERRUN);
    ahb_check(REG_STATUS, {16'h0, slices_with_pixels(), slices_with_pixels()});

    ahb_check(REG_FRAMES, 32'h3);

    // broadcast clear of STATUS while every slice is busy
    ahb_write(BROADCAST | 16'(SLICE_STATUS), STATUS_OVERRUN);
    for (int slice = 0; slice < SLICES; slice++)
      ahb_check(slice_address(slice, SLICE_STATUS), STATUS_BUSY | STATUS_PENDING);
    ahb_check(REG_STATUS, {16'h0, 8'h0, slices_with_pixels()});

    // waiting start after CTRL.ENABLE is cleared
    ahb_write(REG_CTRL, 32'h0);
    ahb_check(slice_address(0, SLICE_STATUS), STATUS_BUSY | STATUS_PENDING);
    wait_frame_started(1);
    ahb_check(REG_FRAMES, 32'h3);
    ahb_write(REG_CTRL, 32'h1);

    run_frames(2, 1'b0);
    finish_checks(frame_total + 1, 1'b0, 1'b0);
    ahb_check(slice_address(3, SLICE_STATUS), 32'h0);
  endtask

  // Reads ID from the first hclk cycle after rst_core_n rises. ERROR is allowed only before SERVE_EDGE.
  task automatic probe_after_core_reset();
    int unsigned rise_edge;
    int unsigned edge_number;
    bit served;
    bit first;

    rise_edge = hclk_count;
    served = 1'b0;
    first = 1'b1;
    do begin
      ahb(EXPECT_ANY, 1'b0, REG_ID);
      edge_number = ahb_address_edge - rise_edge;
      if (first && edge_number != 2)
        fail($sformatf("first access after rst_core_n taken at hclk edge %0d, not in the first cycle", edge_number));
      first = 1'b0;
      if (response_dropped)
        fail("AHB read dropped after the core reset");
      else if (response_error && (served || edge_number >= SERVE_EDGE))
        fail($sformatf("read taken at hclk edge %0d after rst_core_n rose ended with ERROR", edge_number));
      else if (!response_error && response_data !== ID_VALUE)
        fail($sformatf("read taken at hclk edge %0d after rst_core_n rose gave ID 0x%08h", edge_number, response_data));
      if (!served && !response_error)
        $display("first access served at hclk edge %0d after rst_core_n rose", edge_number);
      served = served || !response_error;
    end while (edge_number < SERVE_EDGE);
  endtask

  int reset_beat = 0;                       // next beat of the source when rst_core_n fell
  int release_beat = 0;                     // and when it rose

  function automatic int firsts_before(input int index);
    int count;

    count = 0;
    for (int beat = 0; beat < index; beat++)
      count = count + int'(stream[beat][BEAT_BITS]);
    return count;
  endfunction

  // While the core is in reset the source may go on from another beat, as a link that resumes elsewhere
  // would. A beat that it holds is still offered until it moves, and then counts as beat target - 1.
  function automatic void jump_source(input int target);
    if (rst_core_n || hold_total != 0 || (strm_valid && strm_first))
      fail("the source jumps only during a core reset, in a case without holds and with no strm_first beat waiting", 1'b1);
    beat_index = strm_valid ? target - 1 : target;
    firsts_sent = firsts_before(target);
  endfunction

  // A beat that has payload beats of its own group both before and after it.
  function automatic bit mid_group(input int index);
    return index > 0 && index + 1 < beat_total && beat_kind[index - 1] == GROUP_PAYLOAD &&
           beat_kind[index] == GROUP_PAYLOAD && beat_kind[index + 1] == GROUP_PAYLOAD;
  endfunction

  // Beats before the next strm_first are taken and dropped, so nothing stalls the link. Once strm_ready has
  // risen and the credit loop has turned once, it must take one beat every cycle.
  task automatic measure_link_rate();
    int waited;
    int taken;
    int idle;
    longint rate;

    waited = 0;
    do begin
      @(posedge clk_core);
      waited = waited + 1;
    end while (strm_ready !== 1'b1 && waited <= READY_EDGE);
    repeat (LINK_LOOP) @(posedge clk_core);

    taken = 0;
    idle = 0;
    repeat (LINK_WINDOW) begin
      @(posedge clk_core);
      if (!strm_valid || !rst_core_n)
        idle = idle + 1;
      else if (strm_ready === 1'b1)
        taken = taken + 1;
    end
    #(DRIVE_NS);
    rate = longint'(taken) * 1000 / longint'(LINK_WINDOW);
    $display("link: %0d beats taken in %0d cycles from %0d cycles after strm_ready rose, up to beat %0d",
             taken, LINK_WINDOW, LINK_LOOP, beat_index);
    $display("FIGURE link_beats_per_kcycle %0d", rate);
    if (idle > 0 || next_first(release_beat) < beat_index)
      fail($sformatf("the link-rate window had %0d cycles without a beat offered or reached beat %0d past strm_first",
                     idle, beat_index));
    else if (taken < LINK_WINDOW)
      fail($sformatf("the link took %0d beats in %0d cycles with strm_valid held high and nothing stalling it",
                     taken, LINK_WINDOW));
  endtask

  task automatic pulse_core_reset(input logic write, input int target = -1, input bit measure = 1'b0);
    fork
      ahb(EXPECT_ERROR, write, write ? REG_CTRL : REG_ID, 32'h1);
      begin
        wait (ahb_phase == 2);
        #(1.3);
        rst_core_n = 1'b0;
        reset_beat = beat_index;
        if (target >= 0)
          jump_source(target);
      end
    join
    ahb_refused(1'b0, REG_ID);
    repeat (8) @(posedge clk_core);
    #(0.4);
    rst_core_n = 1'b1;
    release_beat = target >= 0 ? target : beat_index;
    fork
      probe_after_core_reset();
      if (measure)
        measure_link_rate();
    join
  endtask

  // Core reset alone, asserted now, with no AHB access in flight.
  task automatic core_reset_now(input int target, input int width = 8);
    rst_core_n = 1'b0;
    reset_beat = beat_index;
    jump_source(target);
    frame_base = beat_frame[next_first(target)];
    repeat (width) @(posedge clk_core);
    #(0.4);
    rst_core_n = 1'b1;
    source_quiet = 1'b0;
    release_beat = target;
  endtask

  task automatic resume_decoding();
    repeat (SERVE_EDGE) @(posedge hclk);
    load_tables();
    ahb_write(REG_CTRL, 32'h1);
    pulse_frame_sync();
  endtask

  function automatic int payload_run(input int index);
    int count;

    count = 0;
    while (index + count < beat_total && beat_kind[index + count] == GROUP_PAYLOAD)
      count = count + 1;
    return count;
  endfunction

  function automatic int next_first(input int index);
    while (index < beat_total && !stream[index][BEAT_BITS])
      index = index + 1;
    return index;
  endfunction

  // The source is not restarted. The first reset falls inside a group of frame 0 that has more groups
  // behind it, so the rest of frame 0, its later headers included, must be dropped, and decoding must
  // resume at the next beat with strm_first. The write goes in during pixel traffic, and the read while
  // the rest of frame 0 is being dropped. The later resets come in mid-group of frames 1 and 2 and send
  // the source back into the end of frame 0 or to frame 1's header, so frame 1 is decoded after each.
  task automatic test_core_reset();
    int tail;
    int frame_one;
    int frame_two;
    int waited;
    int backed;
    int first_ready;

    if (frame_total != 3 || hold_total != 0)
      fail("the case needs three frames and no held beats", 1'b1);
    frame_one = next_first(1);
    frame_two = next_first(frame_one + 1);
    start_case();
    pulse_frame_sync();
    wait_received(pixel_total / (4 * frame_total));
    while (payload_run(beat_index) < 16 || beat_index + payload_run(beat_index) >= beat_total ||
           beat_frame[beat_index + payload_run(beat_index)] != 0)
      @(posedge clk_core);
    pulse_core_reset(1'b1);
    tail = payload_run(reset_beat);
    $display("rst_core_n fell at beat %0d, with %0d payload beats of the group and %0d beats of frame 0 behind it",
             reset_beat, tail, next_first(reset_beat) - reset_beat);
    if (tail == 0 || reset_beat + tail >= beat_total || beat_frame[reset_beat] != 0 || beat_frame[reset_beat + tail] != 0)
      fail($sformatf("rst_core_n fell at beat %0d, not inside a group of frame 0 followed by another", reset_beat));
    ahb_check(REG_CTRL, 32'h0);

    // The symbol tables keep their contents, and the other slice registers are cleared.
    foreach (CHECKED_SLICES[index]) begin
      ahb_check(slice_address(CHECKED_SLICES[index], 12'h000), loaded_value(CHECKED_SLICES[index], 12'h000, '1));
      ahb_check(slice_address(CHECKED_SLICES[index], 12'h3fc), loaded_value(CHECKED_SLICES[index], 12'h3fc, '1));
    end
    ahb_check(slice_address(3, SLICE_ROWS), 32'h0);
    ahb_check(slice_address(3, SLICE_ESCAPE), 32'h0);
    ahb_check(slice_address(3, SLICE_LIMIT + 12'h03c), 32'h0);

    // read in flight, then a long run of frame 0's beats to drop
    pulse_core_reset(1'b0, frame_one - LINK_WINDOW - LINK_LOOP - 24, 1'b1);
    ahb_check(REG_CTRL, 32'h0);
    ahb_check(REG_FRAMES, 32'h0);
    ahb_check(REG_STATUS, 32'h0);
    frame_base = beat_frame[next_first(release_beat)];
    $display("rst_core_n rose with the source at beat %0d, so decoding resumes with frame %0d at beat %0d",
             release_beat, frame_base, next_first(release_beat));
    load_tables();
    ahb_write(REG_CTRL, 32'h1);
    pulse_frame_sync();

    // reset in a cycle where a payload beat is being taken
    wait_received(pixel_total / (2 * frame_total));
    waited = 0;
    do begin
      @(posedge clk_core);
      #(DRIVE_NS);
      waited = waited + 1;
    end while (!(strm_valid && strm_ready && mid_group(beat_index)) && waited < SEARCH_LIMIT);
    if (waited >= SEARCH_LIMIT)
      fail("no payload beat inside a group was taken while frame 1 decoded", 1'b1);
    $display("rst_core_n fell while beat %0d of frame %0d was being taken", beat_index, beat_frame[beat_index]);
    core_reset_now(frame_one - 40);
    resume_decoding();

    // reset while slices stalled by pix_ready hold the link back
    wait_received(pixel_total / (4 * frame_total));
    valid_while_held = 0;
    ready_hold_low = 1'b1;
    waited = 0;
    backed = 0;
    do begin
      @(posedge clk_core);
      #(DRIVE_NS);
      waited = waited + 1;
      backed = strm_valid && !strm_ready ? backed + 1 : 0;

      // A header or a group's edge held back is let on by a one-cycle release of pix_ready.
      ready_hold_low = !(backed >= BACKED_CYCLES && !mid_group(beat_index) && waited % 8 == 0);
    end while (!(backed >= BACKED_CYCLES && mid_group(beat_index)) && waited < SEARCH_LIMIT);
    if (waited >= SEARCH_LIMIT || valid_while_held == 0)
      fail("the link was not held back inside a group while pix_ready was low", 1'b1);
    $display("rst_core_n fell with beat %0d of frame %0d held back for %0d cycles", beat_index, beat_frame[beat_index],
             backed);
    core_reset_now(frame_one - 40);
    ready_hold_low = 1'b0;
    resume_decoding();

    // Reset for one cycle, the shortest allowed, the cycle after frame 2's header and two payload beats were
    // taken, so that they are still in the port's buffers. Frame 1's header is then offered from the first
    // cycle after the reset ends.
    source_limit = frame_two;
    wait_received(pixel_total / frame_total);
    wait (beat_index == frame_two);
    source_limit = frame_two + 3;
    wait (beat_index == frame_two + 3);
    #(DRIVE_NS);
    source_quiet = 1'b1;
    source_limit = MAX_BEATS;
    $display("rst_core_n fell the cycle after beats %0d to %0d, frame 2's header and two payload beats, were taken",
             frame_two, beat_index - 1);
    core_reset_now(frame_one, 1);
    @(posedge clk_core);
    waited = 0;
    do begin
      @(posedge clk_core);
      waited = waited + 1;
      if (!strm_valid || !strm_first)
        fail("frame 1's header is not on the link in the first cycle after the core reset");
    end while (strm_ready !== 1'b1 && waited <= READY_EDGE);
    first_ready = waited;
    #(DRIVE_NS);
    if (beat_index != frame_one + 1)
      fail($sformatf("the first beat taken after the core reset is not frame 1's header (source at beat %0d)", beat_index));
    $display("frame 1's header taken in cycle %0d after the core reset ended", first_ready + 1);
    repeat (SERVE_EDGE) @(posedge hclk);
    load_tables();
    ahb_write(REG_CTRL, 32'h1);
    run_frames(frame_base, 1'b0);
  endtask

  task automatic test_fabric_reset();
    int unsigned rise_edge;

    start_case();
    pulse_frame_sync();
    wait_received(pixel_total / 4);

    // The reset comes once the core has taken the write, before its answer is back.
    fork
      ahb(EXPECT_ANY, 1'b1, REG_CTRL, 32'h0);
      begin
        wait (ahb_phase == 2);
        #(5.9);
        hresetn = 1'b0;
        #(0.1);
        if (ahb_hreadyout !== 1'b1)
          fail("hreadyout is low while hresetn is low");
      end
    join
    repeat (6) @(posedge hclk);
    #(1.7);
    hresetn = 1'b1;
    rise_edge = hclk_count;

    // The write in flight is done once or not at all, and never after the first access that follows.
    ahb_write(REG_CTRL, 32'h1);
    if (ahb_address_edge - rise_edge != 2)
      fail($sformatf("first access after hresetn taken at hclk edge %0d, not in the first cycle", ahb_address_edge - rise_edge));
    ahb_check(REG_CTRL, 32'h1);
    ahb_check(REG_ID, ID_VALUE);
    run_frames(1, 1'b0);
  endtask

  // MAIN
  initial begin
    wait (case_loaded);
    void'($value$plusargs("seed=%d", ready_state));
    void'($value$plusargs("code_error_slices=%h", code_error_slices));
    if (ready_state == '0)
      ready_state = 32'h1;

    case (test_name)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "spacing", "rowends", "small": test_plain();
      "frames": test_frames();
      "holds": test_holds();
      "padding": test_padding();
      "errors": test_errors();
      "ahb": test_ahb();
      "framesync": test_framesync();
      "core_reset": test_core_reset();
      "fabric_reset": test_fabric_reset();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    if (test_name inside {"workload", "backpressure", "spacing", "rowends", "small", "frames", "holds", "padding",
                          "core_reset", "fabric_reset"})
      finish_checks(frame_total - frame_base, 1'b0, 1'b0);

    $display("test=%s case=%s: %0d pixels, %0d beats, %0d cycles", test_name, case_name, received_total, beats_sent, core_cycle);
    if (fail_posted == 0)
      $display("BENCH PASS");
    $finish;
  end

endmodule
