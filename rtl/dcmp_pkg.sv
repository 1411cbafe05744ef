// Sizes and formats shared by every level of the decompressor.
package dcmp_pkg;

  // SIZE
  localparam int LANES = 3;                   // lanes per slice, set from the first synthesis
  localparam int SLICES = 8;
  localparam int PIX_LANES = SLICES * LANES;  // lanes at the pixel port

  // FORMATS
  localparam int DOSE_BITS = 10;
  localparam int ROW_BITS = 12;               // row tag, 4096 rows a stripe
  localparam int ROW_PIXELS = 1024;
  localparam int BEAT_BITS = 256;
  localparam int WORD_BITS = 64;
  localparam int CODE_BITS = 16;              // longest code word
  localparam int HEADER_ENTRIES = 42;
  localparam logic [5:0] HEADER_END = 6'h3f;

  // SYMBOL KINDS
  localparam logic [1:0] SYM_RESIDUAL = 2'd0;
  localparam logic [1:0] SYM_ZERO_RUN = 2'd1;
  localparam logic [1:0] SYM_ZERO_ROW = 2'd2;
  localparam logic [1:0] SYM_ESCAPE = 2'd3;

  // BUFFERS
  localparam int QUEUE_WORDS = 32;            // word buffer queue of one lane, a power of two
  localparam int ROW_FIFO_WORDS = 256;
  localparam int DOSES_PER_WORD = 6;
  localparam int NORTH_DEPTH = 8;             // pixel FIFO entries a lane: credit loop of 6 cycles plus 2
  localparam int LINK_LOOP = 4;               // stream credit loop: port, buffer entry, credit return, ready
  localparam int LINK_DEPTH = LINK_LOOP;      // beat buffer entries, one beat a cycle

  // SCAN
  localparam int SLICE_SCAN = 4;              // chains per slice
  localparam int TOP_SCAN = 8;                // chains of the top's own flops
  localparam int SCAN_CHAINS = TOP_SCAN + SLICES * SLICE_SCAN;

  // CONFIGURATION BUS
  localparam int CFG_ADDR_BITS = 12;          // byte address inside one slice

endpackage
