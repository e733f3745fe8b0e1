package tds_pkg;

  // interpolator lanes per band: 4 at plan, 2 allowed
  localparam int LANES = 4;

  // line geometry
  localparam int COLS = 512;
  localparam int IN_WORDS = 64;
  localparam int MEM_WORDS = 128;
  localparam int WORD_SLOTS = MEM_WORDS * 4 / LANES;
  localparam int WORD_PIXELS = 4;
  localparam int WORD_CYCLES = WORD_PIXELS / LANES;

  // line store
  localparam int STORE_LINES = 32;
  localparam int MAX_SPAN = 30;

  // Line numbers are 6 bits at the sensor ports and 9 bits inside, counted on from each row's
  // newest logged line. A band drops its lines from use once its newest line lies STALE_LAG
  // lines below that.
  localparam int LINE_BITS = 9;
  localparam int STALE_LAG = 128;

  // flow control
  localparam int IN_CREDITS = 8;
  localparam int OUT_FIFO_WORDS = 16;

  // fixed-point formats
  localparam int D_BITS = LINE_BITS + 12;
  localparam int D_FRAC = 12;
  localparam int S_BITS = 16;
  localparam int S_LIMIT = 21845;

  // cubic weights in 1/8192, phases 0 to 16 in sixteenths of a line
  localparam int PHASES = 17;
  localparam int WEIGHT_SHIFT = 13;

endpackage
